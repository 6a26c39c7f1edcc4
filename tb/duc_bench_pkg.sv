// Stimulus and ring bookkeeping for the loquat_duc testbench
package duc_bench_pkg;

  import duc_model_pkg::*;

  // One upstream band source: a tone, DC or silence, one sample per slot on average
  class band_source;
    int stream;
    bit enabled;
    longint start_cycle;
    int base_index;
    int next_index;
    int stop_index;
    bit offering;

    real amplitude;
    real frequency;
    real start_phase;
    int ramp_samples;
    int zero_from;
    int jitter;
    int late [int];

    function new(int stream);
      this.stream = stream;
      enabled = 1'b0;
      start_cycle = 0;
      base_index = 0;
      next_index = 0;
      stop_index = 1 << 30;
      offering = 1'b0;
      amplitude = 0.0;
      frequency = 0.0;
      start_phase = 0.0;
      ramp_samples = 0;
      zero_from = 1 << 30;
      jitter = 0;
    endfunction

    // frequency in cycles per band sample, phase in turns
    function void tone(real amplitude, real frequency, real start_phase, int ramp_samples = 0);
      this.amplitude = amplitude;
      this.frequency = frequency;
      this.start_phase = start_phase;
      this.ramp_samples = ramp_samples;
    endfunction

    function void start(longint start_cycle, int jitter = 0);
      enabled = 1'b1;
      this.start_cycle = start_cycle;
      this.jitter = jitter;
      base_index = next_index;
    endfunction

    // Later samples keep their values but are due from a new time
    function void retime(longint start_cycle);
      this.start_cycle = start_cycle;
      base_index = next_index + (offering ? 1 : 0);
    endfunction

    function sample_t value(int index);
      real pi;
      real envelope;
      real angle;
      if (index >= zero_from) return '0;
      pi = 3.14159265358979323846;
      envelope = 1.0;
      if (index < ramp_samples) envelope = 0.5 - 0.5 * $cos(pi * real'(index) / real'(ramp_samples));
      angle = 2.0 * pi * (frequency * real'(index) + start_phase);
      return make_sample(truncate(amplitude * envelope * $cos(angle)), truncate(amplitude * envelope * $sin(angle)));
    endfunction

    function int truncate(real value);
      if (value >= 32767.0) return 32767;
      if (value <= -32768.0) return -32768;
      return $rtoi(value);
    endfunction

    function int jitter_of(int index);
      int unsigned hash;
      if (jitter == 0) return 0;
      hash = index * 32'd2654435761 + stream * 32'd40503 + 32'd12345;
      hash = hash ^ (hash >> 13);
      return int'(hash % (jitter + 1));
    endfunction

    function longint due(int index);
      longint when;
      when = start_cycle + 5 * longint'(index - base_index) + jitter_of(index);
      if (late.exists(index)) when = when + late[index];
      return when;
    endfunction

    // Valid for the edge that ends cycle now; data holds until the transfer
    function bit wants(longint now);
      if (offering) return 1'b1;
      if (!enabled || next_index >= stop_index) return 1'b0;
      if (due(next_index) <= now + 1) offering = 1'b1;
      return offering;
    endfunction

    function void transferred();
      offering = 1'b0;
      next_index++;
    endfunction
  endclass

  // Outcomes a frame may have at the east pins; a frame with none must leave no trace
  typedef enum int {
    OUTCOME_NONE = 0,
    OUTCOME_EXECUTED = 1,
    OUTCOME_PASSED = 2,
    OUTCOME_LOST = 4
  } outcome_e;

  typedef struct {
    int id;
    frame_t frame;
    int length;
    int outcomes;
    bit timed;
    bit timed_done;
    frame_t timed_result;
    longint action_cycle;
    realtime last_byte_time;
  } frame_record_t;

  function automatic string frame_text(frame_t frame);
    return $sformatf("hops %0d cmd %02h addr %02h rsv %02h data %08h", frame[7:0], frame[15:8], frame[23:16],
                     frame[31:24], frame[63:32]);
  endfunction

endpackage
