Loquat-DUC interface
====================

This page gives what can be seen at the ports and in the registers of
Loquat-DUC, with the outcome wherever two requests can meet on one register or
resource. The arithmetic of the data path is in :doc:`plan`.

Clocks and modes
----------------

=============== ============ ====================================================
clock           period       source
=============== ============ ====================================================
core_clk        930 ps       port ``core_clk``, middle of the north edge
lane_fclk0..3   930 ps       ports ``lane_fclk[3:0]``, core_clk inverted, one per lane
ring_clk        10 ns        port ``ring_clk``, west edge, asynchronous to core_clk
scan_clk        10 ns        port ``scan_clk``, used in shift mode only
=============== ============ ====================================================

In the functional mode ``func`` the block runs on core_clk, the lane clocks and
ring_clk. In the shift mode ``shift``, ``test_mode`` is 1, scan_clk replaces both
clock roots, the reset synchronizers are bypassed, and ``scan_en`` shifts the
sixteen chains from ``scan_in[15:0]`` to ``scan_out[15:0]``. ``test_mode`` and
``scan_en`` must be 0 in functional operation.

Top ports
---------

=========================== ===== ========================================================
port                        dir   function
=========================== ===== ========================================================
``core_clk``                in    main clock
``core_rst_n``              in    core domain reset, active low, asynchronous assertion
``ring_clk``                in    register ring clock
``ring_rst_n``              in    ring domain reset, active low, asynchronous assertion
``band<s>_data[31:0]``      in    stream s sample {Q, I}, 16-bit two's complement each
``band<s>_valid``           in    stream s sample offered
``band<s>_ready``           out   stream s sample taken when valid and ready are both 1
``lane<a>_data[63:0]``      out   antenna a, {s1_q, s1_i, s0_q, s0_i}, s0 the earlier sample
``lane_fclk[a]``            out   antenna a forwarded clock, core_clk inverted
``ring_rx_data[7:0]``       in    register ring input byte, ring_clk
``ring_rx_sof``             in    first byte of a frame
``ring_tx_data[7:0]``       out   register ring output byte, ring_clk
``ring_tx_sof``             out   first byte of a frame
``test_mode``               in    1 in shift mode
``scan_en``                 in    scan shift enable
``scan_in[15:0]``           in    scan chain inputs
``scan_out[15:0]``          out   scan chain outputs
=========================== ===== ========================================================

Band links
~~~~~~~~~~

A sample is transferred on a rising edge of core_clk at which both
``band<s>_valid`` and ``band<s>_ready`` are 1. ``band<s>_ready`` comes from a
flop. It is 1 when the stream's FIFO will hold fewer than four samples after the
current cycle, and 0 while the core domain is in reset. A pop never sees a
sample pushed in the same cycle, so a push and a pop on an empty FIFO in one
cycle count as an underflow, and the pushed sample waits for the next slot. A
full FIFO cannot be pushed, because ready is 0, and a pop in that cycle makes
ready 1 in the next.

The upstream must average one sample per slot and must never let a started
stream owe more than seven samples. The start and catch-up rules in
:doc:`plan` (section Band input and delay line) decide which sample each slot
uses.

DAC lanes
~~~~~~~~~

Each lane launches one 64-bit word per core_clk cycle on the rising edge of
core_clk. At the pins, every bit changes within 40 ps of the falling edge of
``lane_fclk[a]``, at SS and at FF, and the four lane clocks lie within 250 ps of
each other. While the core domain is in reset the lanes carry zero and the lane
clocks keep running.

Partition ports
---------------

=============================== ===== ==================================================
port                            dir   function
=============================== ===== ==================================================
``core_clk``                    in    clock (scan_clk in shift mode)
``rst_n``                       in    synchronous reset from the top's reset pipeline
``s_valid``                     in    1 once per slot, in the same cycle in all partitions
``s_data[31:0]``                in    sample {Q, I} from the delay line, with s_valid
``m_data[63:0]``                out   {s1_q, s1_i, s0_q, s0_i}, every cycle
``cfg_in_data[7:0]``            in    register ring byte
``cfg_in_sof``                  in    first byte of a frame
``cfg_out_data[7:0]``           out   register ring byte
``cfg_out_sof``                 out   first byte of a frame
``cfg_apply``                   in    one-cycle apply pulse, the same cycle in every node
``test_mode``, ``scan_en``      in    test controls
``scan_in[1:0]``                in    scan chain inputs
``scan_out[1:0]``               out   scan chain outputs, stitched in the layout
=============================== ===== ==================================================

Every input is registered at the pin. The partition takes ``s_valid`` and
ring bytes from the first cycle after ``rst_n`` is sampled high. The cycle
after ``s_valid`` is 1 at the pin is the partition's slot boundary, in which
the registered sample is the new FIR input. The top drives ``s_valid`` at the
same phase to every partition and aligns its own column nodes to the same
boundary.

Slot timing at the top
----------------------

The top counts slot phases 0 to 4, with phase 0 the slot boundary. One stream's
work in slot n is:

===== ========================================================================
phase action
===== ========================================================================
1     pop (or zero, or drop and pop) into the encoder register
2     SRAM read at (write pointer - D) with the active D
3     read register loads, encoded sample written at the write pointer, pointer advances
4     decoded sample and ``s_valid`` at the partition pins
0     partition registers the sample (next slot's boundary), ECC_SINGLE or
      ECC_DOUBLE increments for an error in the word of phase 4
===== ========================================================================

Register ring
-------------

The ring carries frames of eight bytes, least significant data byte first. On
the external ring one byte moves per ring_clk cycle, and the first byte of a
frame is marked by ``sof``. Bytes outside a frame are ignored. A ``sof`` inside a
frame drops the partial frame and starts a new one.

==== ================================================================
byte content
==== ================================================================
0    hop count
1    command: bit 0 write (1) or read (0), bit 1 broadcast, bit 6 ack, bit 7 error; bits 2 to 5 pass unchanged
2    register address
3    reserved, passes unchanged
4-7  data bits [7:0], [15:8], [23:16], [31:24]
==== ================================================================

Inside the block the ring runs on core_clk through 13 nodes in this order: the
control node, then for each column a from 0 to 3, column node a, ``u_band(2a)``
and ``u_band(2a+1)``. Internal frames are eight consecutive bytes, and each node
delays them by exactly three cycles. Each node
decrements the hop count by one (modulo 256) and acts on the frame that reaches
it with a count of 0. A frame for node j therefore enters the block with count
j and leaves with count j - 13 modulo 256. A frame that enters with count 13 or
more passes every node unchanged but for its count.

A node acts on a frame as follows:

* write to one of its registers: the register is written once the last byte has
  arrived, and ack is set;
* read of one of its registers: bytes 4 to 7 are replaced by the register's
  value, and ack is set;
* address it does not have, or a write to a read-only register: error is set
  and nothing changes.

A broadcast write is executed by every node that has the address as a
writable register, whatever the hop count, and sets ack. A broadcast write to
a read-only register or counter changes nothing and sets neither ack nor
error. A broadcast frame never gets the error flag from a node, and a
broadcast read is executed by no node. Reads of write-only
registers return zero.

Bridges and pass-through
~~~~~~~~~~~~~~~~~~~~~~~~

A bridge at the west edge assembles each external frame on ring_clk and moves
it into core_clk through a holding register and a four-phase request and
acknowledge handshake. A second bridge at the east edge moves frames from the
last node back out. Both sides of each handshake reset to idle. Each side sees
the other domain's reset through a synchronizer. A holding register is not
reset and is loaded only while its handshake is idle, so a request that has
been seen always delivers an intact frame. At 100 MHz ring_clk a handshake
completes within one frame time, so back-to-back frames never wait.

While the core domain is in reset, the ring side passes frames from west to
east itself. It subtracts 13 from the hop count, as the 13 nodes would have
done, and sets the error flag on a frame whose count is below 13, broadcast
frames included, since that frame was meant for this block. The choice between
pass-through and the handshake is made once per frame, when its last byte
arrives, so no frame is cut. When the ring side sees the core enter reset with
a request raised, it withdraws the request and sends that frame east under the
pass-through rules, and it raises a new request only after acknowledge is low.
While the ring domain is in reset, the core side drops frames that reach the
east bridge and starts no new frame at the west bridge. A clear-on-read read
among them has still cleared its counter. A frame already inside the core when
the core reset is asserted is lost.

Ring latencies
~~~~~~~~~~~~~~

A frame from the ring pins reaches the first node, and an apply reaches every
node, after a fixed number of edges:

================================================== ======== ===== ===================================
step                                               clock    edges registers
================================================== ======== ===== ===================================
last byte sampled at ``ring_rx_data`` to request   ring_clk 1     holding register and request
request to request seen on the core side           core_clk 2     request synchronizer
request seen to byte 0 in control node stage 1     core_clk 2     bridge output, node stage 1
APPLY write taking effect to earliest copy cycle   core_clk 4     apply root, branch, leaf, node input
================================================== ======== ===== ===================================

The ring side registers every byte at the pins, so the frame is known to be
complete in the cycle after its last byte is sampled, and the next ring_clk
edge loads the holding register and raises the request. The first of the two
synchronizer edges is the first core_clk edge after the request rises. A
request that changes within the setup and hold window of a core_clk edge can
be missed by that edge, and the crossing then takes one edge more. The core
side starts sending in the cycle in which it sees the request.

For example, an APPLY frame whose byte 0 is in the control node's first stage
in cycle E takes effect at the end of cycle E + 7. Every node then sees the
pulse in cycle E + 11 and copies at the end of the first slot boundary cycle
from E + 11 on.

Registers
---------

Most registers are staged: a write lands in a staging register, and the apply
copies every staging register to its active register in the same cycle in
every node. A read returns the staging value. Bits outside a register's
fields are ignored on write and read as 0. Counters are 16 bits, saturate,
and clear when read. A node samples a read in the cycle in which the address
byte has reached its second stage, and a write takes effect at the end of the
cycle in which the last data byte has reached its first stage. A read in the cycle in which a counter increments returns
the old value, and the counter then holds 1.

An apply is a write of 1 to bit 0 of APPLY. The control node then sends
``cfg_apply`` through an equal-depth pipeline to the twelve other nodes. Each
node holds the pulse to its next slot boundary and copies staging to active at
the end of that cycle. A staging write in the cycle of the copy lands after it
and waits for the next apply. The first FIR input sample that uses the new
coefficients is the one registered in the boundary cycle, and the first output
pair of that sample's slot (CIC outputs u[10n] and u[10n+1]) is the first one
mixed with the new FCW and PHASE. If the new NCO_CTRL has bit 0 set, the phase
accumulator is zero for that pair. Otherwise the accumulator steps into that
pair by 2 x the old FCW, so the phase stays continuous.

Control node (node 0)
~~~~~~~~~~~~~~~~~~~~~

======= ========== ======= ==========================================================
address name       access  function
======= ========== ======= ==========================================================
0x00    ID         RO      0x4C445543
0x01    SCRATCH    RW      32 bits, not staged
0x02    APPLY      WO      bit 0: apply
0x03    STATUS     RO, CoR bit 0: ring domain reset seen by the core since the last read
======= ========== ======= ==========================================================

Column node a (nodes 1, 4, 7, 10)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The column holds the registers of streams 2a (i = 0) and 2a+1 (i = 1) and of lane a.

========== ============== ======= ==================================================
address    name           access  function
========== ============== ======= ==================================================
0x20 + 8i  DELAY_i        staged  bits [10:0]: D - 1, so D runs from 1 to 2,048, reset 0
0x21 + 8i  ECC_INJECT_i   RW      bits [5:0] first bit, bit 6 its enable, bits [13:8] second bit, bit 14 its enable
0x22 + 8i  ECC_SINGLE_i   RO, CoR corrected single errors
0x23 + 8i  ECC_DOUBLE_i   RO, CoR double errors (sample replaced by zero)
0x24 + 8i  UNDERFLOW_i    RO, CoR slots that found the FIFO of a started stream empty
0x30       TRAIN_CTRL     staged  bit 0: lane sends the training words
0x31       TRAIN_A_LO     staged  word A bits [31:0]
0x32       TRAIN_A_HI     staged  word A bits [63:32]
0x33       TRAIN_B_LO     staged  word B bits [31:0]
0x34       TRAIN_B_HI     staged  word B bits [63:32]
0x35       LANE_SAT       RO, CoR cycles with a saturated merge value
========== ============== ======= ==================================================

ECC_INJECT flips the enabled bits (0 to 38) of the next word written to the
SRAM, and its enables clear in that cycle. A bit number above 38 flips nothing,
and a bit named by both fields is flipped once. A write that takes effect in
the cycle of an SRAM write applies to the next word.
While training is active, the lane sends word A first and then alternates B,
A, B. Every apply with TRAIN_CTRL bit 0 set starts the sequence again with A.

Partition (nodes 2, 3, 5, 6, 8, 9, 11, 12)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========== ========== ======= ====================================================
address    name       access  function
========== ========== ======= ====================================================
0x40       FCW        staged  frequency control word, reset 0
0x41       PHASE      staged  phase offset, reset 0
0x42       NCO_CTRL   staged  bit 0: zero the phase accumulator at the apply, reset 0
0x43       FIR_SAT    RO, CoR samples saturated at the FIR output
0x44       CIC_SAT    RO, CoR cycles with a saturated CIC output
0x45       MIX_SAT    RO, CoR cycles with a saturated mixer output
0x48 + k   COEF_k     staged  bits [15:0]: coefficient k, k = 0 to U-1, reset to the defaults
========== ========== ======= ====================================================

Resets
------

Each reset must be held low for at least four ring_clk cycles (40 ns), so
that the other domain's synchronizer sees it. ``core_rst_n`` alone clears the
whole core domain, configuration included. The
ring sides of both bridges then pass frames through, the band links are not
ready, and the lanes carry zero. ``ring_rst_n`` alone clears the ring side of
both bridges, and the data path runs on.

Every clock gate is forced open while its domain's reset is asserted, so every
gated register receives its synchronous reset.

The reset timing below counts rising edges of the domain's clock. Edge 0 is
the first edge that samples the reset pin high, and edge A the first that
samples it low. "After edge k" means the cycle that edge k starts.

============================================================ ===============
event                                                        edge
============================================================ ===============
band ready low, lanes zero, after core reset is asserted      after A + 2
column logic leaves reset, first slot phase 0                 after 4
``band<s>_ready`` first 1                                     after 4
first band transfer possible                                  5
first pop (phase 1 of the first slot)                         6
first ``s_valid`` at the partition pins                       after 8
partitions leave reset                                        after 5
first ``ring_rx_sof`` accepted after ring reset                2
============================================================ ===============

A frame whose ``sof`` arrives at ring edges 0 or 1 after the ring reset is
ignored as a whole, because the ring side is still in reset then.

A ring reset whose ring edge 1 comes after core edge 4 of the core reset's
release sets STATUS bit 0, one whose ring edge 1 comes before core edge 2 does
not, and one in between may or may not.

Latencies
---------

Latencies count edges from the edge that registers an input to the edge
that launches the result.

================================================================================== =====
path                                                                               edges
================================================================================== =====
``s_valid`` registered at a partition pin to its slot's first pair on ``m_data``   21
partition output register to lane pins                                             3
one ring node, byte in to byte out                                                 3
``cfg_apply`` registered at a partition pin to the boundary decision               1
================================================================================== =====

A ``cfg_apply`` registered by the same edge as ``s_valid`` is taken in that
slot's boundary. ``m_data`` is zero during the partition's reset and for three
cycles after it.

An apply reaches every node in the same cycle (see Ring latencies) and is
taken at the node's next slot boundary. The lane sends the first training word
A in place of the lane word that carries the partitions' output of the boundary
cycle, so A is at the pins three cycles after the boundary.
