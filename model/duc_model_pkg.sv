// Bit-true reference model of Loquat-DUC. Every unit is a function or a class
// that takes samples and returns samples, so a partition bench can use
// duc_band_model on its own: reset, register writes, apply between slots, and
// one slot() call per band sample for the five output pairs of that slot.
// Cycle timing (slot phases, latencies, ring crossings) stays with the caller.
package duc_model_pkg;

  // Sizes
  localparam int STREAMS = 8;
  localparam int LANES = 4;
  localparam int NODES = 13;
  localparam int SLOT_CYCLES = 5;
  localparam int PAIRS_PER_SLOT = 5;
  localparam int CIC_RATE = 10;
  localparam int MAX_TAPS = 15;
  localparam int MAX_COEFS = 8;
  localparam int DLINE_WORDS = 2048;
  localparam int FIFO_DEPTH = 4;
  localparam int DEBT_LIMIT = 7;
  localparam int COUNTER_LIMIT = 65535;
  localparam logic [31:0] ID_VALUE = 32'h4C44_5543;

  // Samples are {Q, I}, pairs {s1_q, s1_i, s0_q, s0_i}, frames byte 0 in bits [7:0]
  typedef logic [31:0] sample_t;
  typedef logic [63:0] pair_t;
  typedef logic [63:0] frame_t;

  typedef int coef_set_t [MAX_COEFS];
  typedef pair_t slot_pairs_t [PAIRS_PER_SLOT];

  // Sample fields

  function automatic int sample_i(sample_t value);
    return int'($signed(value[15:0]));
  endfunction

  function automatic int sample_q(sample_t value);
    return int'($signed(value[31:16]));
  endfunction

  function automatic sample_t make_sample(int i, int q);
    logic [31:0] i_bits;
    logic [31:0] q_bits;
    i_bits = i;
    q_bits = q;
    return {q_bits[15:0], i_bits[15:0]};
  endfunction

  function automatic pair_t make_pair(sample_t s0, sample_t s1);
    return {s1, s0};
  endfunction

  // Rounding and saturation

  function automatic longint round_shift(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic bit exceeds16(longint value);
    return value > 32767 || value < -32768;
  endfunction

  function automatic int sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic int counter_step(int count);
    return count < COUNTER_LIMIT ? count + 1 : count;
  endfunction

  // Hsiao (39,32)

  function automatic logic [32*7-1:0] hsiao_column_list();
    logic [32*7-1:0] columns;
    int found;
    columns = '0;
    found = 0;
    for (int value = 0; value < 128; value++) begin
      logic [6:0] column;
      column = value[6:0];
      if ($countones(column) == 3 && found < 32) begin
        columns[found*7 +: 7] = column;
        found++;
      end
    end
    return columns;
  endfunction

  localparam logic [32*7-1:0] HSIAO_COLUMNS = hsiao_column_list();

  function automatic logic [6:0] hsiao_column(int data_bit);
    return HSIAO_COLUMNS[data_bit*7 +: 7];
  endfunction

  function automatic logic [6:0] hsiao_check(logic [31:0] data);
    logic [6:0] check;
    check = '0;
    for (int i = 0; i < 32; i++) begin
      if (data[i]) check = check ^ hsiao_column(i);
    end
    return check;
  endfunction

  function automatic logic [38:0] hsiao_encode(logic [31:0] data);
    return {hsiao_check(data), data};
  endfunction

  typedef enum int {
    ECC_CLEAN,
    ECC_SINGLE,
    ECC_DOUBLE
  } ecc_result_e;

  function automatic ecc_result_e hsiao_decode(logic [38:0] word, output logic [31:0] data);
    logic [6:0] syndrome;
    syndrome = word[38:32] ^ hsiao_check(word[31:0]);
    data = word[31:0];
    if (syndrome == 7'd0) return ECC_CLEAN;
    for (int i = 0; i < 32; i++) begin
      if (syndrome == hsiao_column(i)) begin
        data[i] = ~data[i];
        return ECC_SINGLE;
      end
    end
    if ($countones(syndrome) == 1) return ECC_SINGLE;
    data = '0;
    return ECC_DOUBLE;
  endfunction

  // Bits flipped by an ECC_INJECT value; numbers above 38 flip nothing, and
  // the same number twice flips that bit once
  function automatic logic [38:0] inject_mask(logic [31:0] inject);
    logic [38:0] mask;
    mask = '0;
    if (inject[6] && inject[5:0] <= 6'd38) mask[inject[5:0]] = 1'b1;
    if (inject[14] && inject[13:8] <= 6'd38) mask[inject[13:8]] = 1'b1;
    return mask;
  endfunction

  // NCO tables and phase to sine and cosine

  int nco_sine_table [256];
  int nco_slope_table [256];
  bit nco_tables_ready = 1'b0;

  function automatic void nco_tables_init();
    real pi;
    pi = 3.14159265358979323846;
    for (int i = 0; i < 256; i++) begin
      real sine;
      sine = 32766.0 * $sin((real'(i) + 0.5) * pi / 512.0);
      nco_sine_table[i] = $rtoi(sine + 0.5);
      nco_slope_table[i] = $rtoi(pi / 4.0 * real'(nco_sine_table[i]) + 0.5);
    end
    nco_tables_ready = 1'b1;
  endfunction

  function automatic int nco_sine_entry(int index);
    if (!nco_tables_ready) nco_tables_init();
    return nco_sine_table[index];
  endfunction

  function automatic int nco_slope_entry(int index);
    if (!nco_tables_ready) nco_tables_init();
    return nco_slope_table[index];
  endfunction

  function automatic int limit_amplitude(longint value);
    if (value > 32767) return 32767;
    if (value < -32767) return -32767;
    return int'(value);
  endfunction

  function automatic void nco_sincos(logic [31:0] phase, output int sine, output int cosine);
    int index;
    int offset;
    int s;
    int c;
    index = int'(phase[29:22]);
    offset = int'(phase[21:10]) - 2048;
    s = limit_amplitude(longint'(nco_sine_entry(index))
                        + ((longint'(offset) * nco_slope_entry(255 - index) + (longint'(1) <<< 18)) >>> 19));
    c = limit_amplitude(longint'(nco_sine_entry(255 - index))
                        - ((longint'(offset) * nco_slope_entry(index) + (longint'(1) <<< 18)) >>> 19));
    case (phase[31:30])
      2'd0: begin sine = s;  cosine = c;  end
      2'd1: begin sine = c;  cosine = -s; end
      2'd2: begin sine = -s; cosine = -c; end
      default: begin sine = -c; cosine = s; end
    endcase
  endfunction

  // Mixer, one sample; saturated is set when I or Q clipped
  function automatic sample_t mix(sample_t value, int sine, int cosine, output bit saturated);
    longint i_full;
    longint q_full;
    int i_in;
    int q_in;
    i_in = sample_i(value);
    q_in = sample_q(value);
    i_full = round_shift(longint'(i_in) * cosine - longint'(q_in) * sine, 15);
    q_full = round_shift(longint'(i_in) * sine + longint'(q_in) * cosine, 15);
    saturated = exceeds16(i_full) || exceeds16(q_full);
    return make_sample(sat16(i_full), sat16(q_full));
  endfunction

  // Antenna merge of one pair from each band
  function automatic pair_t merge(pair_t band0, pair_t band1, output bit saturated);
    pair_t result;
    saturated = 1'b0;
    for (int field = 0; field < 4; field++) begin
      longint sum;
      sum = longint'($signed(band0[field*16 +: 16])) + longint'($signed(band1[field*16 +: 16]));
      if (exceeds16(sum)) saturated = 1'b1;
      result[field*16 +: 16] = 16'(sat16(sum));
    end
    return result;
  endfunction

  // Ring frames

  function automatic frame_t make_frame(logic [7:0] hops, logic [7:0] command, logic [7:0] address,
                                        logic [31:0] data, logic [7:0] reserved = 8'h00);
    return {data, reserved, address, command, hops};
  endfunction

  function automatic logic [7:0] frame_hops(frame_t frame);
    return frame[7:0];
  endfunction

  function automatic logic [7:0] frame_command(frame_t frame);
    return frame[15:8];
  endfunction

  function automatic logic [7:0] frame_address(frame_t frame);
    return frame[23:16];
  endfunction

  function automatic logic [31:0] frame_data(frame_t frame);
    return frame[63:32];
  endfunction

  localparam int CMD_WRITE = 0;
  localparam int CMD_BROADCAST = 1;
  localparam int CMD_ACK = 6;
  localparam int CMD_ERROR = 7;

  // A frame that passes the block while the core is in reset
  function automatic frame_t pass_through(frame_t frame);
    frame_t result;
    result = frame;
    result[7:0] = frame[7:0] - 8'd13;
    if (frame[7:0] < 8'd13) result[8 + CMD_ERROR] = 1'b1;
    return result;
  endfunction

  // Register access result of one node
  typedef enum int {
    ACCESS_NONE,
    ACCESS_DONE,
    ACCESS_READ_ONLY
  } access_e;

  // FIR, both rails
  class duc_fir;
    int ntaps;
    int history_i [MAX_TAPS];
    int history_q [MAX_TAPS];

    function new(int ntaps);
      this.ntaps = ntaps;
      clear();
    endfunction

    function void clear();
      for (int k = 0; k < MAX_TAPS; k++) begin
        history_i[k] = 0;
        history_q[k] = 0;
      end
    endfunction

    function int tap(coef_set_t coef, int k);
      return coef[k < (ntaps + 1) / 2 ? k : ntaps - 1 - k];
    endfunction

    function sample_t step(sample_t value, coef_set_t coef, output bit saturated);
      longint sum_i;
      longint sum_q;
      for (int k = MAX_TAPS - 1; k > 0; k--) begin
        history_i[k] = history_i[k - 1];
        history_q[k] = history_q[k - 1];
      end
      history_i[0] = sample_i(value);
      history_q[0] = sample_q(value);
      sum_i = 0;
      sum_q = 0;
      // Plain assignments on purpose: Verilator 5.046 returned wrong sums for
      // "+=" with a method call on the right-hand side in this loop.
      for (int k = 0; k < ntaps; k++) begin
        longint h;
        h = longint'(tap(coef, k));
        sum_i = sum_i + h * longint'(history_i[k]);
        sum_q = sum_q + h * longint'(history_q[k]);
      end
      sum_i = round_shift(sum_i, 15);
      sum_q = round_shift(sum_q, 15);
      saturated = exceeds16(sum_i) || exceeds16(sum_q);
      return make_sample(sat16(sum_i), sat16(sum_q));
    endfunction
  endclass

  // CIC interpolator, one rail; every register is 32 bits and wraps
  class duc_cic;
    int comb_state [4];
    int integrator [4];

    function new();
      clear();
    endfunction

    function void clear();
      for (int stage = 0; stage < 4; stage++) begin
        comb_state[stage] = 0;
        integrator[stage] = 0;
      end
    endfunction

    // One band-rate input gives u[10n] to u[10n+9]
    function void step(int value, output int u [CIC_RATE]);
      int comb;
      comb = value;
      for (int stage = 0; stage < 4; stage++) begin
        int previous;
        previous = comb_state[stage];
        comb_state[stage] = comb;
        comb = comb - previous;
      end
      for (int j = 0; j < CIC_RATE; j++) begin
        integrator[0] += (j == 0) ? comb : 0;
        integrator[1] += integrator[0];
        integrator[2] += integrator[1];
        integrator[3] += integrator[2];
        u[j] = integrator[3];
      end
    endfunction
  endclass

  // CIC output to the mixer, bits [24:9] of u
  function automatic int cic_output(int u, output bit saturated);
    longint value;
    value = round_shift(longint'(u), 9);
    saturated = exceeds16(value);
    return sat16(value);
  endfunction

  // Reset values of COEF0 to COEF(U-1), from the generated coefficient package
  function automatic coef_set_t default_coefs(int ntaps);
    coef_set_t coef;
    for (int k = 0; k < MAX_COEFS; k++) begin
      logic signed [15:0] value;
      value = duc_band_coef_pkg::default_coef(ntaps, k);
      coef[k] = (k < (ntaps + 1) / 2) ? int'(value) : 0;
    end
    return coef;
  endfunction

  // Band partition: FIR, CIC, NCO and mixer with its registers
  class duc_band_model;
    int ntaps;
    int coef_count;

    logic [31:0] fcw_staging;
    logic [31:0] phase_staging;
    logic [31:0] nco_ctrl_staging;
    coef_set_t coef_staging;

    logic [31:0] fcw;
    logic [31:0] phase;
    logic [31:0] nco_ctrl;
    coef_set_t coef;

    logic [31:0] accumulator;
    duc_fir fir;
    duc_cic cic_i;
    duc_cic cic_q;

    int fir_saturations;
    int cic_saturations;
    int mixer_saturations;

    function new(int ntaps, coef_set_t defaults);
      this.ntaps = ntaps;
      coef_count = (ntaps + 1) / 2;
      fir = new(ntaps);
      cic_i = new();
      cic_q = new();
      for (int k = 0; k < MAX_COEFS; k++) begin
        coef_staging[k] = (k < coef_count) ? defaults[k] : 0;
      end
      reset_registers();
      clear_state();
    endfunction

    // Core reset, configuration included; the defaults come back on reset
    function void reset(coef_set_t defaults);
      for (int k = 0; k < MAX_COEFS; k++) begin
        coef_staging[k] = (k < coef_count) ? defaults[k] : 0;
      end
      reset_registers();
      clear_state();
    endfunction

    function void reset_registers();
      fcw_staging = '0;
      phase_staging = '0;
      nco_ctrl_staging = '0;
      fcw = '0;
      phase = '0;
      nco_ctrl = '0;
      coef = coef_staging;
      fir_saturations = 0;
      cic_saturations = 0;
      mixer_saturations = 0;
    endfunction

    function void clear_state();
      accumulator = '0;
      fir.clear();
      cic_i.clear();
      cic_q.clear();
    endfunction

    // Staging to active, between two slots; the next slot is the first new one.
    // Without zeroing, the first new pair starts from the old FCW's last step.
    function void apply();
      fcw = fcw_staging;
      phase = phase_staging;
      nco_ctrl = nco_ctrl_staging;
      coef = coef_staging;
      if (nco_ctrl[0]) accumulator = '0;
    endfunction

    // One band sample in, the five output pairs of its slot out
    function void slot(sample_t value, output slot_pairs_t pairs);
      bit saturated;
      sample_t filtered;
      int u_i [CIC_RATE];
      int u_q [CIC_RATE];

      filtered = fir.step(value, coef, saturated);
      if (saturated) fir_saturations = counter_step(fir_saturations);
      cic_i.step(sample_i(filtered), u_i);
      cic_q.step(sample_q(filtered), u_q);

      for (int k = 0; k < PAIRS_PER_SLOT; k++) begin
        bit cic_clipped;
        bit mixer_clipped;
        sample_t interpolated [2];
        sample_t mixed [2];
        logic [31:0] phases [2];
        cic_clipped = 1'b0;
        mixer_clipped = 1'b0;
        phases[0] = accumulator + phase;
        phases[1] = accumulator + fcw + phase;
        for (int n = 0; n < 2; n++) begin
          bit clip_i;
          bit clip_q;
          bit clip_mix;
          int sine;
          int cosine;
          interpolated[n] = make_sample(cic_output(u_i[2*k + n], clip_i), cic_output(u_q[2*k + n], clip_q));
          nco_sincos(phases[n], sine, cosine);
          mixed[n] = mix(interpolated[n], sine, cosine, clip_mix);
          cic_clipped |= clip_i | clip_q;
          mixer_clipped |= clip_mix;
        end
        if (cic_clipped) cic_saturations = counter_step(cic_saturations);
        if (mixer_clipped) mixer_saturations = counter_step(mixer_saturations);
        pairs[k] = make_pair(mixed[0], mixed[1]);
        accumulator = accumulator + (fcw << 1);
      end
    endfunction

    // Registers as the ring sees them

    function access_e read_register(logic [7:0] address, output logic [31:0] value);
      value = '0;
      case (address)
        8'h40: value = fcw_staging;
        8'h41: value = phase_staging;
        8'h42: value = {31'd0, nco_ctrl_staging[0]};
        8'h43: begin value = fir_saturations; fir_saturations = 0; end
        8'h44: begin value = cic_saturations; cic_saturations = 0; end
        8'h45: begin value = mixer_saturations; mixer_saturations = 0; end
        default: begin
          if (address >= 8'h48 && int'(address) < 8'h48 + coef_count) begin
            value = {16'd0, 16'(coef_staging[address - 8'h48])};
          end else begin
            return ACCESS_NONE;
          end
        end
      endcase
      return ACCESS_DONE;
    endfunction

    function access_e write_register(logic [7:0] address, logic [31:0] value);
      case (address)
        8'h40: fcw_staging = value;
        8'h41: phase_staging = value;
        8'h42: nco_ctrl_staging = {31'd0, value[0]};
        8'h43, 8'h44, 8'h45: return ACCESS_READ_ONLY;
        default: begin
          if (address >= 8'h48 && int'(address) < 8'h48 + coef_count) begin
            coef_staging[address - 8'h48] = int'($signed(value[15:0]));
          end else begin
            return ACCESS_NONE;
          end
        end
      endcase
      return ACCESS_DONE;
    endfunction
  endclass

  // Band input FIFO with the start and catch-up rules
  class duc_band_fifo;
    sample_t entries [$];
    bit started;
    int owed;
    int underflows;

    function new();
      reset();
    endfunction

    function void reset();
      entries.delete();
      started = 1'b0;
      owed = 0;
      underflows = 0;
    endfunction

    function int count();
      return entries.size();
    endfunction

    function bit has_room();
      return entries.size() < FIFO_DEPTH;
    endfunction

    function void push(sample_t value);
      entries.push_back(value);
    endfunction

    // Checked in the pop cycle, before that pop
    function void start_check();
      if (!started && entries.size() >= 2) started = 1'b1;
    endfunction

    // The slot's pop; a sample pushed at the same edge is not seen yet
    function sample_t pop();
      if (!started) return '0;
      if (entries.size() == 0) begin
        underflows = counter_step(underflows);
        if (owed < DEBT_LIMIT) owed++;
        return '0;
      end
      if (owed > 0 && entries.size() >= 2) begin
        void'(entries.pop_front());
        owed--;
      end
      return entries.pop_front();
    endfunction
  endclass

  // Delay line: SRAM words with their check bits, fill counter and decoder
  class duc_delay_line;
    logic [38:0] memory [DLINE_WORDS];
    int write_pointer;
    int fill;
    logic [31:0] delay_staging;
    logic [31:0] delay;
    logic [31:0] inject;
    int single_errors;
    int double_errors;

    // The SRAM keeps its words over a core reset
    function new();
      for (int address = 0; address < DLINE_WORDS; address++) memory[address] = '0;
      reset();
    endfunction

    function void reset();
      write_pointer = 0;
      fill = 0;
      delay_staging = '0;
      delay = '0;
      inject = '0;
      single_errors = 0;
      double_errors = 0;
    endfunction

    function int delay_samples();
      return int'(delay[10:0]) + 1;
    endfunction

    function void apply();
      delay = delay_staging;
    endfunction

    // Read in the slot before its write; unwritten words give zero and count nothing
    function sample_t read();
      logic [31:0] data;
      ecc_result_e result;
      if (fill < delay_samples()) return '0;
      result = hsiao_decode(memory[(write_pointer - delay_samples()) & (DLINE_WORDS - 1)], data);
      if (result == ECC_SINGLE) single_errors = counter_step(single_errors);
      if (result == ECC_DOUBLE) double_errors = counter_step(double_errors);
      return data;
    endfunction

    function void write(sample_t value);
      memory[write_pointer] = hsiao_encode(value) ^ inject_mask(inject);
      inject[6] = 1'b0;
      inject[14] = 1'b0;
      write_pointer = (write_pointer + 1) & (DLINE_WORDS - 1);
      if (fill < DLINE_WORDS) fill++;
    endfunction
  endclass

  // Column node registers: two streams and one lane
  class duc_column_model;
    duc_band_fifo fifo [2];
    duc_delay_line line [2];
    logic [31:0] train_ctrl_staging;
    logic [31:0] train_word_staging [4];
    logic [31:0] train_ctrl;
    logic [31:0] train_word [4];
    bit training;
    bit send_b;
    int lane_saturations;

    function new();
      for (int i = 0; i < 2; i++) begin
        fifo[i] = new();
        line[i] = new();
      end
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < 2; i++) begin
        fifo[i].reset();
        line[i].reset();
      end
      train_ctrl_staging = '0;
      train_ctrl = '0;
      for (int w = 0; w < 4; w++) begin
        train_word_staging[w] = '0;
        train_word[w] = '0;
      end
      training = 1'b0;
      send_b = 1'b0;
      lane_saturations = 0;
    endfunction

    function void apply();
      apply_delays();
      apply_training();
    endfunction

    // The two halves of an apply, for callers that place the lane change themselves
    function void apply_delays();
      for (int i = 0; i < 2; i++) line[i].apply();
    endfunction

    function void apply_training();
      train_ctrl = train_ctrl_staging;
      for (int w = 0; w < 4; w++) train_word[w] = train_word_staging[w];
      training = train_ctrl[0];
      send_b = 1'b0;
    endfunction

    // Lane word after the training select, one call per cycle
    function pair_t lane_word(pair_t merged, bit merge_saturated);
      pair_t word;
      if (merge_saturated) lane_saturations = counter_step(lane_saturations);
      if (!training) return merged;
      word = send_b ? {train_word[3], train_word[2]} : {train_word[1], train_word[0]};
      send_b = !send_b;
      return word;
    endfunction

    function access_e read_register(logic [7:0] address, output logic [31:0] value);
      int i;
      value = '0;
      if (address >= 8'h20 && address <= 8'h2C && address[2:0] <= 3'd4) begin
        i = int'(address[3]);
        case (address[2:0])
          3'd0: value = {21'd0, line[i].delay_staging[10:0]};
          3'd1: value = {17'd0, line[i].inject[14:8], 1'b0, line[i].inject[6:0]};
          3'd2: begin value = line[i].single_errors; line[i].single_errors = 0; end
          3'd3: begin value = line[i].double_errors; line[i].double_errors = 0; end
          default: begin value = fifo[i].underflows; fifo[i].underflows = 0; end
        endcase
        return ACCESS_DONE;
      end
      case (address)
        8'h30: value = {31'd0, train_ctrl_staging[0]};
        8'h31: value = train_word_staging[0];
        8'h32: value = train_word_staging[1];
        8'h33: value = train_word_staging[2];
        8'h34: value = train_word_staging[3];
        8'h35: begin value = lane_saturations; lane_saturations = 0; end
        default: return ACCESS_NONE;
      endcase
      return ACCESS_DONE;
    endfunction

    function access_e write_register(logic [7:0] address, logic [31:0] value);
      int i;
      if (address >= 8'h20 && address <= 8'h2C && address[2:0] <= 3'd4) begin
        i = int'(address[3]);
        case (address[2:0])
          3'd0: line[i].delay_staging = {21'd0, value[10:0]};
          3'd1: line[i].inject = {17'd0, value[14:8], 1'b0, value[6:0]};
          default: return ACCESS_READ_ONLY;
        endcase
        return ACCESS_DONE;
      end
      case (address)
        8'h30: train_ctrl_staging = {31'd0, value[0]};
        8'h31: train_word_staging[0] = value;
        8'h32: train_word_staging[1] = value;
        8'h33: train_word_staging[2] = value;
        8'h34: train_word_staging[3] = value;
        8'h35: return ACCESS_READ_ONLY;
        default: return ACCESS_NONE;
      endcase
      return ACCESS_DONE;
    endfunction
  endclass

  // Control node registers
  class duc_control_model;
    logic [31:0] scratch;
    bit ring_reset_seen;

    function new();
      reset();
    endfunction

    function void reset();
      scratch = '0;
      ring_reset_seen = 1'b0;
    endfunction

    function access_e read_register(logic [7:0] address, output logic [31:0] value);
      value = '0;
      case (address)
        8'h00: value = ID_VALUE;
        8'h01: value = scratch;
        8'h02: value = '0;
        8'h03: begin value = {31'd0, ring_reset_seen}; ring_reset_seen = 1'b0; end
        default: return ACCESS_NONE;
      endcase
      return ACCESS_DONE;
    endfunction

    // An APPLY write is reported back, because its timing belongs to the caller
    function access_e write_register(logic [7:0] address, logic [31:0] value, output bit apply);
      apply = 1'b0;
      case (address)
        8'h00, 8'h03: return ACCESS_READ_ONLY;
        8'h01: scratch = value;
        8'h02: apply = value[0];
        default: return ACCESS_NONE;
      endcase
      return ACCESS_DONE;
    endfunction
  endclass

  // The block: control node, four columns and eight partitions on one ring
  class duc_block_model;
    int ntaps;
    coef_set_t defaults;
    duc_control_model control;
    duc_column_model column [LANES];
    duc_band_model band [STREAMS];

    function new(int ntaps, coef_set_t defaults);
      this.ntaps = ntaps;
      this.defaults = defaults;
      control = new();
      for (int a = 0; a < LANES; a++) column[a] = new();
      for (int s = 0; s < STREAMS; s++) band[s] = new(ntaps, defaults);
    endfunction

    function void reset();
      control.reset();
      for (int a = 0; a < LANES; a++) column[a].reset();
      for (int s = 0; s < STREAMS; s++) band[s].reset(defaults);
    endfunction

    function void apply();
      for (int a = 0; a < LANES; a++) column[a].apply();
      for (int s = 0; s < STREAMS; s++) band[s].apply();
    endfunction

    // Node j: 0 control, 3a+1 column a, 3a+2 and 3a+3 partitions 2a and 2a+1
    function access_e node_read(int node, logic [7:0] address, output logic [31:0] value);
      if (node == 0) return control.read_register(address, value);
      if ((node - 1) % 3 == 0) return column[(node - 1) / 3].read_register(address, value);
      return band[2 * ((node - 1) / 3) + (node - 1) % 3 - 1].read_register(address, value);
    endfunction

    function access_e node_write(int node, logic [7:0] address, logic [31:0] value, inout bit apply_requested);
      bit requested;
      access_e result;
      if (node == 0) begin
        result = control.write_register(address, value, requested);
        apply_requested = apply_requested | requested;
        return result;
      end
      if ((node - 1) % 3 == 0) return column[(node - 1) / 3].write_register(address, value);
      return band[2 * ((node - 1) / 3) + (node - 1) % 3 - 1].write_register(address, value);
    endfunction

    // Whether a node has an address, without side effects
    function bit node_has(int node, logic [7:0] address);
      if (node == 0) return address <= 8'h03;
      if ((node - 1) % 3 == 0) begin
        return (address >= 8'h20 && address <= 8'h2C && address[2:0] <= 3'd4)
               || (address >= 8'h30 && address <= 8'h35);
      end
      return (address >= 8'h40 && address <= 8'h45)
             || (address >= 8'h48 && int'(address) < 8'h48 + (ntaps + 1) / 2);
    endfunction

    function bit node_writable(int node, logic [7:0] address);
      if (!node_has(node, address)) return 1'b0;
      if (node == 0) return address == 8'h01 || address == 8'h02;
      if ((node - 1) % 3 == 0) begin
        return (address < 8'h30 && address[2:0] <= 3'd1) || (address >= 8'h30 && address <= 8'h34);
      end
      return !(address >= 8'h43 && address <= 8'h45);
    endfunction

    // A frame through all thirteen nodes; apply_requested is set by an APPLY write
    function frame_t execute(frame_t frame, output bit apply_requested);
      frame_t result;
      logic [7:0] hops;
      logic [7:0] command;
      logic [7:0] address;
      bit write;
      bit broadcast;

      result = frame;
      apply_requested = 1'b0;
      hops = frame_hops(frame);
      command = frame_command(frame);
      address = frame_address(frame);
      write = command[CMD_WRITE];
      broadcast = command[CMD_BROADCAST];

      for (int node = 0; node < NODES; node++) begin
        if (broadcast) begin
          if (write && node_writable(node, address)) begin
            void'(node_write(node, address, frame_data(frame), apply_requested));
            result[8 + CMD_ACK] = 1'b1;
          end
        end else if (hops == 8'd0) begin
          if (write) begin
            if (node_write(node, address, frame_data(frame), apply_requested) == ACCESS_DONE) begin
              result[8 + CMD_ACK] = 1'b1;
            end else begin
              result[8 + CMD_ERROR] = 1'b1;
            end
          end else begin
            logic [31:0] value;
            if (node_read(node, address, value) == ACCESS_DONE) begin
              result[63:32] = value;
              result[8 + CMD_ACK] = 1'b1;
            end else begin
              result[8 + CMD_ERROR] = 1'b1;
            end
          end
        end
        hops = hops - 8'd1;
      end
      result[7:0] = hops;
      return result;
    endfunction
  endclass

  // Model self-check against values worked by hand; returns the number of faults
  function automatic int selfcheck_item(bit good, string what);
    if (good) return 0;
    $display("model self-check: %s is wrong", what);
    return 1;
  endfunction

  function automatic int model_selfcheck();
    int faults;
    int sine;
    int cosine;
    logic [31:0] data;
    ecc_result_e result;
    duc_fir fir;
    duc_cic cic;
    coef_set_t coef;
    int u [CIC_RATE];
    bit saturated;
    sample_t y;
    int value;

    faults = 0;

    // Hsiao code
    faults = faults + selfcheck_item(hsiao_encode(32'h0) == 39'h0, "code of zero");
    faults = faults + selfcheck_item(hsiao_column(0) == 7'd7 && hsiao_column(4) == 7'd19 && hsiao_column(31) == 7'd98,
                                     "column order");
    result = hsiao_decode(hsiao_encode(32'h1234_5678) ^ (39'd1 << 17), data);
    faults = faults + selfcheck_item(result == ECC_SINGLE && data == 32'h1234_5678, "data bit correction");
    result = hsiao_decode(hsiao_encode(32'h1234_5678) ^ (39'd1 << 35), data);
    faults = faults + selfcheck_item(result == ECC_SINGLE && data == 32'h1234_5678, "check bit error");
    result = hsiao_decode(hsiao_encode(32'h1234_5678) ^ (39'd3 << 4), data);
    faults = faults + selfcheck_item(result == ECC_DOUBLE && data == 32'h0, "double error");

    // NCO at zero, a quarter and half a turn
    nco_sincos(32'h0000_0000, sine, cosine);
    faults = faults + selfcheck_item(sine == 0 && cosine == 32766, "NCO at phase 0");
    nco_sincos(32'h4000_0000, sine, cosine);
    faults = faults + selfcheck_item(sine == 32766 && cosine == 0, "NCO at a quarter turn");
    nco_sincos(32'h8000_0000, sine, cosine);
    faults = faults + selfcheck_item(sine == 0 && cosine == -32766, "NCO at half a turn");
    faults = faults + selfcheck_item(nco_sine_entry(0) == 101 && nco_sine_entry(255) == 32766, "sine table");
    faults = faults + selfcheck_item(nco_slope_entry(0) == 79 && nco_slope_entry(255) == 25734, "slope table");

    // FIR impulse of -2^15 on I and 2^14 on Q returns the taps
    fir = new(11);
    for (int k = 0; k < MAX_COEFS; k++) coef[k] = 100 * (k + 1) - 7 * k * k;
    for (int n = 0; n < 11; n++) begin
      y = fir.step(n == 0 ? make_sample(-32768, 16384) : '0, coef, saturated);
      value = fir.tap(coef, n);
      faults = faults + selfcheck_item(sample_i(y) == -value && sample_q(y) == (value + 1) >>> 1, "FIR impulse response");
    end

    // CIC DC gain of 1,000 before the output rounding
    cic = new();
    for (int n = 0; n < 8; n++) cic.step(3, u);
    for (int j = 0; j < CIC_RATE; j++) faults = faults + selfcheck_item(u[j] == 3000, "CIC DC gain");
    faults = faults + selfcheck_item(cic_output(16_776_000, saturated) == 32766 && !saturated, "CIC output rounding");
    faults = faults + selfcheck_item(cic_output(40_000_000, saturated) == 32767 && saturated, "CIC output saturation");

    return faults;
  endfunction

endpackage
