package ckd_ref_pkg;

  localparam int DEVICES = 10;
  localparam int DATA_DEVICES = 8;
  localparam int CODEWORDS = 8;
  localparam int BEATS = 16;
  localparam int BEAT_WIDTH = 40;
  localparam int HALF_WIDTH = 320;
  localparam int BURST_WIDTH = 640;
  localparam int LINE_WIDTH = 512;

  typedef logic [7:0] symbol_t;
  typedef logic [BURST_WIDTH-1:0] burst_t;
  typedef logic [LINE_WIDTH-1:0] line_t;

  // codeword classes
  localparam int CODEWORD_CLEAN = -1;
  localparam int CODEWORD_UNCORRECTABLE = DEVICES;

  // burst outcomes
  typedef enum int {
    OUTCOME_CLEAN,
    OUTCOME_CORRECTED,
    OUTCOME_UNCORRECTABLE
  } outcome_t;

  typedef struct packed {
    outcome_t outcome;
    logic [3:0] device;
    logic [8*CODEWORDS-1:0] corrected;
  } decode_t;

  // Field arithmetic over GF(2^8) with the polynomial 0x11D and alpha = 0x02, built as in
  // "Implementación de un codificador y decodificador digital Reed–Solomon a través de
  // programación VHDL", section 2.2.
  function automatic symbol_t gf_times_alpha(symbol_t value);
    if (value[7])
      return (value << 1) ^ 8'h1D;
    return value << 1;
  endfunction

  function automatic symbol_t gf_mul(symbol_t left, symbol_t right);
    symbol_t product = 8'h00;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      product = gf_times_alpha(product);
      if (right[bit_index])
        product ^= left;
    end
    return product;
  endfunction

  function automatic symbol_t gf_alpha_power(int exponent);
    symbol_t value = 8'h01;
    for (int step = 0; step < exponent % 255; step++)
      value = gf_times_alpha(value);
    return value;
  endfunction

  // a^254 is the inverse of a nonzero a
  function automatic symbol_t gf_inverse(symbol_t value);
    symbol_t result = 8'h01;
    for (int step = 0; step < 254; step++)
      result = gf_mul(result, value);
    return result;
  endfunction

  localparam symbol_t ALPHA8 = gf_alpha_power(8);
  localparam symbol_t CHECK_DIVISOR = gf_inverse(ALPHA8 ^ gf_alpha_power(9));

  // burst layout, one beat at a time
  function automatic symbol_t burst_symbol(burst_t burst, int codeword, int device);
    logic [BEAT_WIDTH-1:0] low = burst[BEAT_WIDTH*(2*codeword) +: BEAT_WIDTH];
    logic [BEAT_WIDTH-1:0] high = burst[BEAT_WIDTH*(2*codeword + 1) +: BEAT_WIDTH];
    return {high[4*device +: 4], low[4*device +: 4]};
  endfunction

  function automatic burst_t burst_with_symbol(burst_t burst, int codeword, int device, symbol_t value);
    burst_t result = burst;
    result[BEAT_WIDTH*(2*codeword) + 4*device +: 4] = value[3:0];
    result[BEAT_WIDTH*(2*codeword + 1) + 4*device +: 4] = value[7:4];
    return result;
  endfunction

  // devices 0 to 7 of every beat, as ret_data carries them
  function automatic line_t burst_line(burst_t burst);
    line_t line;
    for (int beat = 0; beat < BEATS; beat++) begin
      logic [BEAT_WIDTH-1:0] bits = burst[BEAT_WIDTH*beat +: BEAT_WIDTH];
      line[32*beat +: 32] = bits[31:0];
    end
    return line;
  endfunction

  // encoder: check symbols 8 and 9 make S0 = S1 = 0
  function automatic burst_t encode_line(line_t line);
    burst_t burst;
    for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
      logic [31:0] low = line[32*(2*codeword) +: 32];
      logic [31:0] high = line[32*(2*codeword + 1) +: 32];
      symbol_t sum = 8'h00;
      symbol_t weighted = 8'h00;
      symbol_t check8;
      symbol_t check9;
      for (int device = DATA_DEVICES - 1; device >= 0; device--) begin
        symbol_t data = {high[4*device +: 4], low[4*device +: 4]};
        sum ^= data;
        weighted = gf_times_alpha(weighted) ^ data;
      end

      // c8 + c9 = sum and alpha^8 c8 + alpha^9 c9 = weighted
      check9 = gf_mul(weighted ^ gf_mul(ALPHA8, sum), CHECK_DIVISOR);
      check8 = sum ^ check9;
      burst[BEAT_WIDTH*(2*codeword) +: BEAT_WIDTH] = {check9[3:0], check8[3:0], low};
      burst[BEAT_WIDTH*(2*codeword + 1) +: BEAT_WIDTH] = {check9[7:4], check8[7:4], high};
    end
    return burst;
  endfunction

  // With two check symbols the location comes from comparing S1 with alpha^j S0 for each
  // device, so the locator search and error evaluation of "VHDL Modelling of Reed Solomon
  // Decoder", section Methodology (Berlekamp-Massey and CS_BLOCK), are not needed.
  function automatic int classify(symbol_t s0, symbol_t s1);
    symbol_t candidate;
    if (s0 == 8'h00 && s1 == 8'h00)
      return CODEWORD_CLEAN;
    if (s0 == 8'h00)
      return CODEWORD_UNCORRECTABLE;
    candidate = s0;
    for (int device = 0; device < DEVICES; device++) begin
      if (s1 == candidate)
        return device;
      candidate = gf_times_alpha(candidate);
    end
    return CODEWORD_UNCORRECTABLE;
  endfunction

  // erased is the marked device in erasure mode, else -1
  function automatic decode_t decode_burst(burst_t burst, int erased);
    decode_t result;
    symbol_t s0 [CODEWORDS];
    int located;
    int device = -1;
    bit failed = 0;

    for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
      logic [BEAT_WIDTH-1:0] low = burst[BEAT_WIDTH*(2*codeword) +: BEAT_WIDTH];
      logic [BEAT_WIDTH-1:0] high = burst[BEAT_WIDTH*(2*codeword + 1) +: BEAT_WIDTH];
      symbol_t sum = 8'h00;
      symbol_t weighted = 8'h00;

      // syndromes as in "VHDL Modelling of Reed Solomon Decoder", section Methodology
      // (Syndrome calculator), with S1 by Horner's rule from device 9 down
      for (int symbol_device = DEVICES - 1; symbol_device >= 0; symbol_device--) begin
        symbol_t received = {high[4*symbol_device +: 4], low[4*symbol_device +: 4]};
        sum ^= received;
        weighted = gf_times_alpha(weighted) ^ received;
      end
      s0[codeword] = sum;

      located = classify(sum, weighted);
      if (located == CODEWORD_CLEAN)
        continue;
      if (located == CODEWORD_UNCORRECTABLE)
        failed = 1;
      else if (erased >= 0 && located != erased)
        failed = 1;
      else if (device < 0)
        device = located;
      else if (device != located)
        failed = 1;
    end

    result.device = '0;
    result.corrected = '0;
    if (failed) begin
      result.outcome = OUTCOME_UNCORRECTABLE;
    end else if (device < 0) begin
      result.outcome = OUTCOME_CLEAN;
    end else begin
      result.outcome = OUTCOME_CORRECTED;
      result.device = 4'(device);
      for (int codeword = 0; codeword < CODEWORDS; codeword++)
        result.corrected[8*codeword +: 8] = burst_symbol(burst, codeword, device) ^ s0[codeword];
    end
    return result;
  endfunction

  // the fabric's use of a correction
  function automatic line_t apply_correction(line_t line, int device, logic [8*CODEWORDS-1:0] corrected);
    line_t result = line;
    if (device < DATA_DEVICES) begin
      for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
        result[32*(2*codeword) + 4*device +: 4] = corrected[8*codeword +: 4];
        result[32*(2*codeword + 1) + 4*device +: 4] = corrected[8*codeword + 4 +: 4];
      end
    end
    return result;
  endfunction

  // mark queue and arbiter of one channel, cycle by cycle
  localparam int MARK_QUEUE_DEPTH = 4;
  localparam int LOST_SATURATION = 255;

  typedef enum int {
    MAP_ACCESS_WRITE,
    MAP_ACCESS_PARTIAL,
    MAP_ACCESS_READ
  } map_access_t;

  typedef enum int {
    STAGE_EMPTY,
    STAGE_MARK,
    STAGE_ACCESS
  } stage_t;

  typedef struct packed {
    logic [7:0] index;
    logic [3:0] device;
  } mark_t;

  class ckd_mark_queue;
    mark_t waiting[$];
    int entered[$];
    stage_t stage;
    mark_t stage_mark;
    map_access_t stage_access;
    bit presented;
    bit holding;
    int hold_end;
    bit access_pending;
    int access_cycle;
    map_access_t pending_access;
    int marks_ahead;
    bit use_pending;
    bit use_reads;
    int data_cycle;
    int lost_count;
    logic [15:0] lost_mark;
    int lost_total;
    int taken_marks;
    mark_t taken_mark;

    // every change of the two words, for reads whose cycle in the core is known
    int word_cycle[$];
    logic [31:0] count_word[$];
    logic [31:0] mark_word[$];
    int total_word[$];

    function new();
      core_reset(0);
    endfunction

    // a core reset drops the queue, and its marks are not counted as lost
    function void core_reset(int cycle);
      waiting.delete();
      entered.delete();
      stage = STAGE_EMPTY;
      stage_mark = '0;
      stage_access = MAP_ACCESS_WRITE;
      presented = 0;
      holding = 0;
      hold_end = -10;
      access_pending = 0;
      access_cycle = -1;
      pending_access = MAP_ACCESS_WRITE;
      marks_ahead = 0;
      use_pending = 0;
      use_reads = 0;
      data_cycle = -1;
      lost_count = 0;
      lost_mark = '0;
      lost_total = 0;
      taken_marks = 0;
      taken_mark = '0;
      word_cycle.delete();
      count_word.delete();
      mark_word.delete();
      total_word.delete();
      record(cycle);
    endfunction

    function void record(int cycle);
      word_cycle.push_back(cycle);
      count_word.push_back(32'(lost_count));
      mark_word.push_back({16'd0, lost_mark});
      total_word.push_back(lost_total);
      while (word_cycle.size() > 64) begin
        void'(word_cycle.pop_front());
        void'(count_word.pop_front());
        void'(mark_word.pop_front());
        void'(total_word.pop_front());
      end
    endfunction

    function int held();
      return waiting.size() + (stage == STAGE_MARK ? 1 : 0);
    endfunction

    // words as they stand at the end of a cycle
    function logic [31:0] count_at(int cycle);
      logic [31:0] value = count_word[0];
      foreach (word_cycle[change])
        if (word_cycle[change] <= cycle)
          value = count_word[change];
      return value;
    endfunction

    function int total_at(int cycle);
      int value = total_word[0];
      foreach (word_cycle[change])
        if (word_cycle[change] <= cycle)
          value = total_word[change];
      return value;
    endfunction

    function logic [31:0] mark_at(int cycle);
      logic [31:0] value = mark_word[0];
      foreach (word_cycle[change])
        if (word_cycle[change] <= cycle)
          value = mark_word[change];
      return value;
    endfunction

    // one cycle; ready is the partition's reset and clear alone
    function bit step(int cycle, bit offer, mark_t mark, bit access, map_access_t kind, bit lookup, bit ready);
      bit lost = 0;
      bit port_ready = ready && !use_pending;
      bit free;

      if (offer) begin
        if (held() < MARK_QUEUE_DEPTH) begin
          waiting.push_back(mark);
          entered.push_back(cycle);
        end else begin
          lost = 1;
          lost_total++;
          if (lost_count < LOST_SATURATION)
            lost_count++;
          lost_mark = {mark.index, 4'd0, mark.device};
          record(cycle);
        end
      end
      if (access) begin
        access_pending = 1;
        access_cycle = cycle;
        pending_access = kind;
        marks_ahead = waiting.size();
      end

      // the partition's map port
      if (use_pending && !lookup) begin
        use_pending = 0;
        if (use_reads)
          data_cycle = cycle + 2;
      end
      if (presented && port_ready) begin
        presented = 0;
        use_pending = 1;
        use_reads = stage == STAGE_ACCESS && stage_access != MAP_ACCESS_WRITE;
        if (stage == STAGE_MARK) begin
          taken_marks++;
          taken_mark = stage_mark;
          stage = STAGE_EMPTY;
        end else if (!use_reads) begin
          holding = 0;
          hold_end = cycle;
          stage = STAGE_EMPTY;
        end
      end

      // data of a read end its hold; a partial write is presented again from the next cycle
      if (holding && !presented && data_cycle == cycle) begin
        data_cycle = -1;
        if (stage_access == MAP_ACCESS_PARTIAL) begin
          stage_access = MAP_ACCESS_WRITE;
          presented = 1;
        end else begin
          holding = 0;
          hold_end = cycle;
          stage = STAGE_EMPTY;
        end
      end

      // loads at the end of the cycle
      free = stage == STAGE_EMPTY && !holding;
      if (free && marks_ahead > 0) begin
        if (entered[0] < cycle && cycle > hold_end) begin
          marks_ahead--;
          load_mark();
        end
      end else if (free && access_pending) begin
        if (cycle > access_cycle) begin
          access_pending = 0;
          stage = STAGE_ACCESS;
          stage_access = pending_access;
          presented = 1;
          holding = 1;
        end
      end else if (free && waiting.size() > 0) begin
        if (entered[0] < cycle && cycle > hold_end)
          load_mark();
      end
      return lost;
    endfunction

    function void load_mark();
      stage = STAGE_MARK;
      stage_mark = waiting.pop_front();
      void'(entered.pop_front());
      presented = 1;
    endfunction
  endclass

endpackage
