package ckd_tb_pkg;

  import ckd_ref_pkg::*;

  localparam int CHANNELS = 8;
  localparam int TAGS = 1024;
  localparam int TABLE_DEPTH = 64;
  localparam int MAP_ENTRIES = 256;
  localparam int CLEAR_CYCLES = 256;
  localparam int MIN_ROUND_TRIP = 12;

  // The interface gives no number of cycles between rst_core_n falling and the
  // outputs going low, nor an upper bound on the clear's end or on the path from
  // a counter to the map. These are the bench's allowances.
  localparam int RESET_GRACE = 4;
  localparam int CLEAR_SLACK = 8;
  localparam int MARK_LATENCY = 32;
  localparam int APB_WRITE_LATENCY = 16;

  // verdict, status and kind codes of the interface
  localparam int VERDICT_CLEAN = 0;
  localparam int VERDICT_CORRECTED = 1;
  localparam int VERDICT_RETRY = 2;
  localparam int VERDICT_POISON = 3;
  localparam int STATUS_FIRST = 0;
  localparam int STATUS_RETRIED = 1;
  localparam int STATUS_FRAMING = 2;
  localparam int KIND_CORRECTED = 0;
  localparam int KIND_RETRY = 1;
  localparam int KIND_POISON = 2;
  localparam int KIND_DROPPED = 3;

  // error plans of one attempt
  localparam int PLAN_PROFILE = 0;
  localparam int PLAN_CLEAN = 1;
  localparam int PLAN_FAILING = 2;
  localparam int PLAN_DEVICE = 3;
  localparam int PLAN_UNCORRECTABLE = 4;

  // channel phases around a core reset
  localparam int PHASE_RUN = 0;
  localparam int PHASE_GRACE = 1;
  localparam int PHASE_RESET = 2;

  typedef struct packed {
    logic [HALF_WIDTH-1:0] dfi_a;
    logic dfi_valid_a;
    logic [HALF_WIDTH-1:0] dfi_b;
    logic dfi_valid_b;
    logic rdi_valid;
    logic rdi_sub;
    logic [9:0] rdi_tag;
    logic [1:0] rdi_rank;
    logic [4:0] rdi_bank;
    logic [4:0] rdi_row;
    logic rdi_retry;
    logic rty_ready;
  } channel_in_t;

  typedef struct packed {
    logic rdi_ready;
    logic rdi_retry_ready;
    logic rty_valid;
    logic rty_sub;
    logic [9:0] rty_tag;
    logic [1:0] rty_rank;
    logic [4:0] rty_bank;
    logic [4:0] rty_row;
    logic ret_valid;
    logic [9:0] ret_tag;
    logic [1:0] ret_status;
    logic [LINE_WIDTH-1:0] ret_data;
    logic ret_cor_valid;
    logic [9:0] ret_cor_tag;
    logic [1:0] ret_cor_verdict;
    logic [3:0] ret_cor_device;
    logic [63:0] ret_cor_data;
  } channel_out_t;

  typedef struct {
    logic [31:0] value;
    int early;
    int late;
    bit optional;
    int mark;
  } map_write_t;

  typedef struct {
    int cycle;
    mark_t mark;
    int serial;
  } mark_offer_t;

  typedef struct {
    int cycle;
    logic [HALF_WIDTH-1:0] data;
    bit boundary;
    bit second;
  } dfi_item_t;

  // failures
  int unsigned bench_errors = 0;
  int unsigned bench_cycle = 0;
  localparam int PRINT_LIMIT = 40;

  function automatic void fail(string message);
    bench_errors++;
    if (bench_errors <= PRINT_LIMIT)
      $display("ERROR cycle %0d: %s", bench_cycle, message);
    if (bench_errors == PRINT_LIMIT)
      $display("ERROR: further errors are counted but not printed");
  endfunction

  function automatic string verdict_name(int verdict);
    case (verdict)
      VERDICT_CLEAN: return "clean";
      VERDICT_CORRECTED: return "corrected";
      VERDICT_RETRY: return "retry";
      default: return "poison";
    endcase
  endfunction

  // xorshift generator, so that every simulator draws the same stimulus
  class ckd_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      repeat (8)
        void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int bound);
      bit [63:0] value;
      if (bound <= 1)
        return 0;
      value = next();
      return int'(value % 64'(bound));
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + below(high - low + 1);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction

    function logic [31:0] word();
      bit [63:0] value = next();
      return value[47:16];
    endfunction

    function line_t line();
      line_t result;
      for (int index = 0; index < LINE_WIDTH / 32; index++)
        result[32*index +: 32] = word();
      return result;
    endfunction

    function logic [HALF_WIDTH-1:0] half();
      logic [HALF_WIDTH-1:0] result;
      for (int index = 0; index < HALF_WIDTH / 32; index++)
        result[32*index +: 32] = word();
      return result;
    endfunction
  endclass

  // one attempt of a read
  class ckd_read;
    int serial;
    bit [9:0] tag;
    bit sub;
    bit [1:0] rank;
    bit [4:0] bank;
    bit [4:0] row;
    bit [3:0] line;
    bit retry;
    int plan_first = PLAN_PROFILE;
    int plan_retry = PLAN_PROFILE;
    int plan_device = 0;
    int round_trip = 0;
    int not_before = 0;
    int burst_at = -1;
    int reissue_at = -1;
    int reissue_burst_at = -1;
    bit lose_half = 0;
    int taken_cycle = -1;
    int first_valid_cycle = -1;
    int release_cycle = -1;
    line_t data;
    burst_t burst;
    int error_device = -1;
    ckd_read original;
    ckd_read reissue;

    function int address();
      return {sub, rank, bank, row, line};
    endfunction

    function int map_index();
      return {sub, rank, row};
    endfunction

    function string name();
      string text = $sformatf("tag %0d sub %0d rank %0d bank %0d row %0d", tag, sub, rank, bank, row);
      if (retry)
        text = {text, " (re-issue)"};
      return text;
    endfunction
  endclass

  // what one read must produce at the ports
  class ckd_expect;
    ckd_read read;
    int cycle0;
    int ret_low;
    int ret_high;
    int cor_low;
    int cor_high;
    int status;
    bit framing;
    line_t ret_line;
    bit data_known;
    decode_t outcomes[$];
    int retry_deadline;
    bit retry_unbounded;
    int retry_shown = -1;
  endclass

  // one error report as the top's counters and log see it
  class ckd_event;
    int channel;
    int kind;
    bit sub;
    bit [1:0] rank;
    bit [4:0] bank;
    bit [4:0] row;
    bit [3:0] device;
    int cycle_low;
    int cycle_high;
    bit optional;

    function logic [31:0] log_word();
      return {1'b1, 1'b0, 2'(kind), 1'b0, 3'(channel), sub, rank, bank, 3'b000, row, 4'b0000, device};
    endfunction

    function string name();
      return $sformatf("channel %0d kind %0d sub %0d rank %0d bank %0d row %0d device %0d", channel, kind,
                       sub, rank, bank, row, device);
    endfunction
  endclass

  // registers, rank counters, report unit and erasure maps of the top
  class ckd_top_model;
    bit marking;
    int threshold;
    int leak_interval;
    bit leak_used;

    bit [3:0] pair_device [CHANNELS][2][4][2];
    int pair_count [CHANNELS][2][4][2];
    int marks;

    int error_low [CHANNELS][4];
    int error_high [CHANNELS][4];
    ckd_event log_events[$];

    logic [31:0] map_base [CHANNELS][MAP_ENTRIES];
    map_write_t map_writes [CHANNELS][MAP_ENTRIES][$];

    // a mark's map write stays optional until the queue takes it or loses it
    ckd_mark_queue queues [CHANNELS];
    mark_offer_t offers [CHANNELS][$];
    int queued_serials [CHANNELS][$];
    int mark_serial;
    bit access_valid [CHANNELS];
    int access_cycle [CHANNELS];
    map_access_t access_kind [CHANNELS];
    int access_lost [CHANNELS];
    int leak_lost [CHANNELS];
    int leak_step_interval;

    // a THRESHOLD write whose cycle in the core is not known
    ckd_event corrected_history [CHANNELS][$];
    int switch_low = -1;
    int switch_high = -1;
    int switch_before;
    int switch_after;

    function new();
      core_reset();
    endfunction

    function void core_reset();
      marking = 1;
      threshold = 4;
      leak_interval = 0;
      leak_used = 0;
      marks = 0;
      switch_low = -1;
      foreach (pair_count[channel, sub, rank, pair]) begin
        pair_count[channel][sub][rank][pair] = 0;
        pair_device[channel][sub][rank][pair] = 0;
      end
      foreach (error_low[channel, kind]) begin
        error_low[channel][kind] = 0;
        error_high[channel][kind] = 0;
      end
      log_events.delete();
      foreach (map_base[channel, index]) begin
        map_base[channel][index] = 0;
        map_writes[channel][index].delete();
      end
      foreach (corrected_history[channel])
        corrected_history[channel].delete();
      mark_serial = 0;
      leak_step_interval = 0;
      foreach (offers[channel]) begin
        if (queues[channel] == null)
          queues[channel] = new();
        queues[channel].core_reset(bench_cycle);
        offers[channel].delete();
        queued_serials[channel].delete();
        access_valid[channel] = 0;
        access_cycle[channel] = -1;
        access_kind[channel] = MAP_ACCESS_WRITE;
        access_lost[channel] = 0;
        leak_lost[channel] = 0;
      end
    endfunction

    // one report on a counter; returns the pair that reached THRESHOLD, else -1
    static function int count_report(ref bit [3:0] devices [2], ref int counts [2], input bit [3:0] device,
                                     input bit mark_on, input int limit);
      int pair = -1;
      for (int index = 0; index < 2; index++)
        if (pair < 0 && counts[index] != 0 && devices[index] == device)
          pair = index;
      if (pair >= 0) begin
        if (counts[pair] < 255)
          counts[pair]++;
      end else begin
        for (int index = 0; index < 2; index++)
          if (pair < 0 && counts[index] == 0)
            pair = index;
        if (pair < 0)
          return -1;
        devices[pair] = device;
        counts[pair] = 1;
      end
      if (mark_on && limit != 0 && counts[pair] >= limit) begin
        counts[pair] = 0;
        return pair;
      end
      return -1;
    endfunction

    function void map_write(int channel, int index, logic [31:0] value, int early, int late, bit optional = 0,
                            int mark = -1);
      map_write_t write;
      write.value = value;
      write.early = early;
      write.late = late;
      write.optional = optional;
      write.mark = mark;
      map_writes[channel][index].push_back(write);

      // fold writes that every later lookup sees
      while (map_writes[channel][index].size() > 8 && !map_writes[channel][index][0].optional) begin
        map_base[channel][index] = map_writes[channel][index][0].value;
        map_writes[channel][index].pop_front();
      end
    endfunction

    // entries a lookup may see: writes taken four cycles before the re-issue are
    // seen, writes taken after the first valid cycle are not
    function void map_candidates(int channel, int index, int reissue, int first_valid,
                                 ref logic [31:0] values[$]);
      int seen = 0;
      int may = 0;
      values.delete();
      foreach (map_writes[channel][index][write]) begin
        if (map_writes[channel][index][write].late <= reissue - 4)
          seen = write + 1;
        if (map_writes[channel][index][write].early <= first_valid)
          may = write + 1;
      end
      if (may < seen)
        may = seen;

      // a lost mark leaves the value of the write before it
      for (int count = seen; count <= may; count++) begin
        int last = count - 1;
        while (last >= 0) begin
          values.push_back(map_writes[channel][index][last].value);
          if (!map_writes[channel][index][last].optional)
            break;
          last--;
        end
        if (last < 0)
          values.push_back(map_base[channel][index]);
      end
    endfunction

    function logic [31:0] map_now(int channel, int index);
      int size = map_writes[channel][index].size();
      return size == 0 ? map_base[channel][index] : map_writes[channel][index][size-1].value;
    endfunction

    function void report(ckd_event report_event);
      int kind = report_event.kind;
      int channel = report_event.channel;
      if (error_high[channel][kind] < 65535)
        error_high[channel][kind]++;
      if (!report_event.optional && error_low[channel][kind] < 65535)
        error_low[channel][kind]++;
      if (kind != KIND_CORRECTED) begin
        log_events.push_back(report_event);
        return;
      end
      corrected_history[channel].push_back(report_event);
      begin
        bit [3:0] devices [2];
        int counts [2];
        int pair;
        for (int index = 0; index < 2; index++) begin
          devices[index] = pair_device[channel][report_event.sub][report_event.rank][index];
          counts[index] = pair_count[channel][report_event.sub][report_event.rank][index];
        end
        pair = count_report(devices, counts, report_event.device, marking, threshold);
        for (int index = 0; index < 2; index++) begin
          pair_device[channel][report_event.sub][report_event.rank][index] = devices[index];
          pair_count[channel][report_event.sub][report_event.rank][index] = counts[index];
        end
        if (pair >= 0) begin
          mark_offer_t offer;
          marks++;
          offer.cycle = report_event.cycle_low + 2;
          offer.mark.index = {report_event.sub, report_event.rank, report_event.row};
          offer.mark.device = report_event.device;
          offer.serial = mark_serial++;
          offers[channel].push_back(offer);
          map_write(channel, offer.mark.index, {26'd0, 2'b01, report_event.device}, report_event.cycle_low,
                    report_event.cycle_high + MARK_LATENCY, 1, offer.serial);
        end
      end
    endfunction

    // APB access of MAP_DATA at the channel's arbiter
    function void schedule_access(int channel, int cycle, map_access_t kind);
      if (access_valid[channel] && access_cycle[channel] >= bench_cycle)
        fail($sformatf("bench: two APB map accesses of channel %0d at the arbiter at once", channel));
      access_valid[channel] = 1;
      access_cycle[channel] = cycle;
      access_kind[channel] = kind;
    endfunction

    // one cycle of a channel's mark queue
    function void mark_cycle(int channel, int cycle, bit lookup, bit ready);
      bit offer = 0;
      bit access = 0;
      mark_offer_t arriving;
      bit lost;
      ckd_mark_queue queue = queues[channel];
      int taken_before;
      int lost_before;
      while (offers[channel].size() > 0 && offers[channel][0].cycle < cycle) begin
        fail($sformatf("bench: mark of channel %0d offered at cycle %0d left behind", channel,
                       offers[channel][0].cycle));
        void'(offers[channel].pop_front());
      end
      if (offers[channel].size() > 0 && offers[channel][0].cycle == cycle) begin
        arriving = offers[channel].pop_front();
        offer = 1;
        if (offers[channel].size() > 0 && offers[channel][0].cycle == cycle)
          fail($sformatf("bench: two marks of channel %0d offered in cycle %0d", channel, cycle));
      end
      if (access_valid[channel] && access_cycle[channel] == cycle) begin
        access = 1;
        access_valid[channel] = 0;
      end
      taken_before = queue.taken_marks;
      // a lost mark is read from the model's total, not from step's return value, which the simulator returned
      // as 0 for marks that the model had lost
      lost_before = queue.lost_total;
      void'(queue.step(cycle, offer, arriving.mark, access, access_kind[channel], lookup, ready));
      lost = queue.lost_total != lost_before;
      if (offer) begin
        if (lost) begin
          resolve_mark(channel, arriving.mark.index, arriving.serial, -1);
          if (access)
            access_lost[channel]++;
          if (leak_step_interval == 1)
            leak_lost[channel]++;
        end else begin
          queued_serials[channel].push_back(arriving.serial);
        end
      end
      if (queue.taken_marks != taken_before) begin
        int serial = queued_serials[channel].pop_front();
        resolve_mark(channel, queue.taken_mark.index, serial, cycle);
      end
    endfunction

    // a lost mark leaves the map as it is; a taken one is written after its take
    function void resolve_mark(int channel, int index, int serial, int taken);
      foreach (map_writes[channel][index][write])
        if (map_writes[channel][index][write].mark == serial) begin
          if (taken < 0) begin
            map_writes[channel][index].delete(write);
          end else begin
            map_writes[channel][index][write].optional = 0;
            map_writes[channel][index][write].late = taken;
            map_writes[channel][index][write].mark = -1;
          end
          return;
        end
      fail($sformatf("bench: no map write for mark %0d of channel %0d", serial, channel));
    endfunction

    // RANK_COUNT word of the model
    function logic [31:0] rank_word(int channel, int sub, int rank);
      return {4'd0, 8'(pair_count[channel][sub][rank][1]), pair_device[channel][sub][rank][1],
              4'd0, 8'(pair_count[channel][sub][rank][0]), pair_device[channel][sub][rank][0]};
    endfunction

    // counters replayed with THRESHOLD changing at one cycle
    function void replay(int switch_cycle, ref int counts_out [CHANNELS][2][4][2],
                         ref bit [3:0] devices_out [CHANNELS][2][4][2]);
      foreach (counts_out[channel, sub, rank, pair]) begin
        counts_out[channel][sub][rank][pair] = 0;
        devices_out[channel][sub][rank][pair] = 0;
      end
      for (int channel = 0; channel < CHANNELS; channel++) begin
        foreach (corrected_history[channel][index]) begin
          ckd_event report_event = corrected_history[channel][index];
          bit [3:0] devices [2];
          int counts [2];
          int limit = report_event.cycle_low < switch_cycle ? switch_before : switch_after;
          for (int pair = 0; pair < 2; pair++) begin
            devices[pair] = devices_out[channel][report_event.sub][report_event.rank][pair];
            counts[pair] = counts_out[channel][report_event.sub][report_event.rank][pair];
          end
          void'(count_report(devices, counts, report_event.device, marking, limit));
          for (int pair = 0; pair < 2; pair++) begin
            devices_out[channel][report_event.sub][report_event.rank][pair] = devices[pair];
            counts_out[channel][report_event.sub][report_event.rank][pair] = counts[pair];
          end
        end
      end
    endfunction
  endclass

  // scheduler, DRAM and PHY, line store, retry port and fabric of one channel
  class ckd_channel;
    int id;
    ckd_random random;
    ckd_top_model top;

    // traffic
    int issue_percent = 0;
    bit full_rate = 0;
    int sub_only = -1;
    int max_pending = 6;
    int rank_low = 0;
    int rank_high = 3;
    int bank_low = 0;
    int bank_high = 31;
    int row_low = 0;
    int row_high = 31;
    int line_high = 15;
    int round_trip_low = MIN_ROUND_TRIP;
    int round_trip_high = MIN_ROUND_TRIP;
    int round_trip_extra [2] = '{0, 0};
    int gap_percent = 0;
    int half_loss_percent = 0;
    bit idle_junk = 1;

    // errors
    int fail_device [2][4][32];
    int partial_percent = 0;
    int transient_percent = 0;
    int retry_fail_percent = 0;
    int retry_stray_percent = 0;

    // retry port and re-issue
    int rty_ready_percent = 100;
    int rty_hold_low = 0;
    bit rty_script [int];
    int reissue_delay_high = 0;
    int new_over_retry_percent = 0;

    // fabric writes
    int write_percent = 0;

    // scheduler
    ckd_read pending [2][$];
    ckd_read retry_queue[$];
    int retry_not_before[$];
    int last_taken [2];
    bit [TAGS-1:0] tag_used;
    ckd_read by_tag [int];
    int serial = 0;
    int presented = 0;
    int failed = 0;
    int reissued = 0;
    int reissue_taken = -10;

    // what the bench drove this cycle
    bit present_valid;
    bit present_retry;
    ckd_read present_read;
    bit rty_ready_now;

    // DRAM and PHY
    dfi_item_t dfi_items [2][$];
    int busy_until [2];

    // line store
    line_t lines [int];
    int unfinal [int];

    // receiver: framing and read matching of the interface
    ckd_read inflight [2][$];
    bit half_pending [2];
    logic [HALF_WIDTH-1:0] half_data [2];
    bit half_boundary [2];
    int outstanding [2];
    int freed_now [2];
    int freed_before [2];

    // table slots in issue order; a slot is freed in order, one a cycle, once its
    // verdict is out and not retry, or one cycle after its retry request is taken
    ckd_read slots [2][$];

    // expectations
    ckd_expect expect_ret[$];
    ckd_expect expect_cor[$];
    ckd_expect expect_rty [2][$];
    bit rty_showing;
    ckd_expect rty_current;
    channel_out_t last_out;
    bit hold_armed;

    // core reset
    int phase = PHASE_RESET;
    int grace_end = 0;
    int reset_rise = -1;
    int clear_end = -1;
    int clear_length = -1;
    bit clear_reported;
    int first_take = -1;

    // figures
    int reads_new = 0;
    int reads_retried = 0;
    int returns = 0;
    int verdicts [4];
    int framing_errors = 0;
    int dropped = 0;
    int writes = 0;
    int stall_cycles = 0;
    int window_low = -1;
    int window_high = -1;
    int window_verdicts = 0;

    function new(int channel, bit [63:0] seed, ckd_top_model model);
      id = channel;
      random = new(seed + 64'(channel) * 64'h1000_0001);
      top = model;
      foreach (fail_device[sub, rank, row])
        fail_device[sub][rank][row] = -1;
      last_taken[0] = -10;
      last_taken[1] = -10;
      busy_until[0] = 0;
      busy_until[1] = 0;
      outstanding[0] = 0;
      outstanding[1] = 0;
      slots[0].delete();
      slots[1].delete();
      half_pending[0] = 0;
      half_pending[1] = 0;
      tag_used = '0;
      foreach (verdicts[index])
        verdicts[index] = 0;

      // gate-level runs fill uninitialized bench variables at random
      for (int sub = 0; sub < 2; sub++) begin
        half_data[sub] = '0;
        half_boundary[sub] = 0;
        freed_now[sub] = 0;
        freed_before[sub] = 0;
      end
      present_valid = 0;
      present_retry = 0;
      present_read = null;
      rty_ready_now = 0;
      rty_showing = 0;
      rty_current = null;
      last_out = '0;
      hold_armed = 0;
      clear_reported = 0;
    endfunction

    function void set_failing_rank(int sub, int rank, int device);
      for (int row = 0; row < 32; row++)
        fail_device[sub][rank][row] = device;
    endfunction

    // line store
    function line_t line_data(int address);
      if (!lines.exists(address)) begin
        ckd_random fill = new(64'(address) * 64'h5851_F42D + 64'(id));
        lines[address] = fill.line();
      end
      return lines[address];
    endfunction

    function bit final_pending(int address);
      return unfinal.exists(address) && unfinal[address] != 0;
    endfunction

    // fabric write, only when every older read of the line has its final verdict
    function bit write_line(int address, line_t data);
      if (final_pending(address))
        return 0;
      lines[address] = data;
      writes++;
      return 1;
    endfunction

    function int free_tag();
      int tag = random.below(TAGS);
      for (int step = 0; step < TAGS; step++) begin
        if (!tag_used[(tag + step) % TAGS])
          return (tag + step) % TAGS;
      end
      return -1;
    endfunction

    function ckd_read new_read(int sub, int rank, int bank, int row, int line);
      ckd_read read;
      int tag = free_tag();
      if (tag < 0)
        return null;
      read = new();
      read.serial = serial++;
      read.tag = 10'(tag);
      read.sub = sub[0];
      read.rank = 2'(rank);
      read.bank = 5'(bank);
      read.row = 5'(row);
      read.line = 4'(line);
      read.retry = 0;
      tag_used[tag] = 1;
      by_tag[tag] = read;
      return read;
    endfunction

    // a directed read, queued behind the scheduler's other new reads
    function ckd_read add_read(int sub, int rank, int bank, int row, int line, int plan_first,
                               int plan_retry = PLAN_CLEAN, int device = 0);
      ckd_read read = new_read(sub, rank, bank, row, line);
      if (read == null) begin
        fail($sformatf("channel %0d: no free tag", id));
        return null;
      end
      read.plan_first = plan_first;
      read.plan_retry = plan_retry;
      read.plan_device = device;
      pending[sub].push_back(read);
      return read;
    endfunction

    // one draw a statement: simulators order arguments and operands differently
    function int random_address(int sub);
      int rank;
      int bank;
      int row;
      int line;
      rank = random.range(rank_low, rank_high);
      bank = random.range(bank_low, bank_high);
      row = random.range(row_low, row_high);
      line = random.range(0, line_high);
      return {1'(sub), 2'(rank), 5'(bank), 5'(row), 4'(line)};
    endfunction

    function void generate_reads(int cycle);
      int sub;
      ckd_read read;
      if (pending[0].size() + pending[1].size() >= max_pending)
        return;
      if (full_rate)
        sub = cycle % 2;
      else if (!random.percent(issue_percent))
        return;
      else if (sub_only >= 0)
        sub = sub_only;
      else
        sub = random.below(2);
      begin
        int address = random_address(sub);
        read = new_read(sub, address[15:14], address[13:9], address[8:4], address[3:0]);
      end
      if (read != null)
        pending[sub].push_back(read);
    endfunction

    // errors of one attempt; the plan steers and the decode of the model decides
    function burst_t inject(burst_t clean, ckd_read read, int plan);
      int persistent = fail_device[read.sub][read.rank][read.row];
      burst_t burst;

      // every draw stands alone, so that each simulator draws the same sequence
      if (plan == PLAN_PROFILE) begin
        int draw = random.below(100);
        plan = PLAN_FAILING;
        if (!read.retry) begin
          if (draw < transient_percent)
            plan = PLAN_UNCORRECTABLE;
        end else if (draw < retry_fail_percent) begin
          plan = PLAN_UNCORRECTABLE;
        end else if (draw < retry_fail_percent + retry_stray_percent) begin
          plan = PLAN_DEVICE;
          read.plan_device = random.below(DEVICES);
        end
      end

      read.error_device = -1;
      case (plan)
        PLAN_CLEAN: return clean;
        PLAN_FAILING: begin
          if (persistent < 0)
            return clean;
          read.error_device = persistent;
          return device_errors(clean, persistent, !partial());
        end
        PLAN_DEVICE: begin
          read.error_device = read.plan_device;
          return device_errors(clean, read.plan_device, !partial());
        end
        default: begin
          for (int attempt = 0; attempt < 16; attempt++) begin
            int first;
            int second;
            int codeword;
            first = random.below(DEVICES);
            second = 1 + random.below(DEVICES - 1);
            codeword = random.below(CODEWORDS);
            if (persistent >= 0)
              first = persistent;
            second = (first + second) % DEVICES;
            burst = device_errors(clean, first, 0);
            burst = burst_with_symbol(burst, codeword, second,
                                      burst_symbol(burst, codeword, second) ^ 8'(1 + random.below(255)));
            if (decode_burst(burst, -1).outcome == OUTCOME_UNCORRECTABLE)
              return burst;
          end
          fail("bench: no uncorrectable pattern found");
          return clean;
        end
      endcase
    endfunction

    // A failing device may leave some codewords clean. The draw is made only where a
    // run asks for it, so that the other runs keep their stimulus.
    function bit partial();
      if (partial_percent == 0)
        return 0;
      return random.percent(partial_percent);
    endfunction

    // nonzero errors on one device, in every codeword when every is set
    function burst_t device_errors(burst_t clean, int device, bit every);
      burst_t burst = clean;
      int first;
      first = random.below(CODEWORDS);
      for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
        bit hit;
        symbol_t error;
        hit = random.percent(50);
        error = 8'(1 + random.below(255));
        if (hit || every || codeword == first)
          burst = burst_with_symbol(burst, codeword, device, burst_symbol(burst, codeword, device) ^ error);
      end
      return burst;
    endfunction

    function void schedule_item(int sub, int cycle, logic [HALF_WIDTH-1:0] data, bit boundary, bit second);
      dfi_item_t item;
      int position = dfi_items[sub].size();
      item.cycle = cycle;
      item.data = data;
      item.boundary = boundary;
      item.second = second;
      while (position > 0 && dfi_items[sub][position-1].cycle > cycle)
        position--;
      if (position > 0 && dfi_items[sub][position-1].cycle == cycle)
        fail($sformatf("bench: two DFI items at cycle %0d", cycle));
      dfi_items[sub].insert(position, item);
      if (cycle + 1 > busy_until[sub])
        busy_until[sub] = cycle + 1;
    endfunction

    // the DRAM returns reads in issue order, at least MIN_ROUND_TRIP after the transfer
    function void dram_issue(ckd_read read, int cycle);
      int round_trip = random.range(round_trip_low, round_trip_high) + round_trip_extra[read.sub];
      int start;
      if (read.round_trip != 0)
        round_trip = read.round_trip;
      start = cycle + round_trip;
      if (read.burst_at >= 0) begin
        round_trip = read.burst_at - cycle;
        start = read.burst_at;
        if (start < busy_until[read.sub])
          fail($sformatf("bench: burst of %s at cycle %0d overlaps the one before", read.name(), start));
      end
      if (round_trip < MIN_ROUND_TRIP)
        fail("bench: round trip below the interface minimum");
      if (start < busy_until[read.sub])
        start = busy_until[read.sub];
      if (gap_percent > 0 && start == busy_until[read.sub]) begin
        if (random.percent(gap_percent))
          start += 1 + random.below(3);
      end
      read.first_valid_cycle = start;
      schedule_item(read.sub, start, read.burst[HALF_WIDTH-1:0], 0, 0);
      if (!read.lose_half && half_loss_percent > 0) begin

        // Two lost halves in one back-to-back stream pair into one burst and leave a
        // read without data, so a random loss is always followed by an idle cycle.
        if (random.percent(half_loss_percent)) begin
          read.lose_half = 1;
          busy_until[read.sub] = start + 2;
        end
      end
      if (!read.lose_half)
        schedule_item(read.sub, start + 1, read.burst[BURST_WIDTH-1:HALF_WIDTH], 0, 1);
    endfunction

    // core reset seen at the input
    function void reset_fall(int cycle);
      phase = PHASE_GRACE;
      grace_end = cycle + RESET_GRACE;
      reset_rise = -1;
      clear_end = -1;
      clear_reported = 0;
      first_take = -1;
    endfunction

    function void reset_rise_at(int cycle);
      reset_rise = cycle;
    endfunction

    // reads in flight are dropped by the reset
    function void flush();
      foreach (inflight[sub])
        foreach (inflight[sub][index])
          drop_read(inflight[sub][index]);
      foreach (expect_cor[index])
        drop_read(expect_cor[index].read);
      foreach (retry_queue[index])
        drop_read(retry_queue[index]);
      foreach (expect_rty[sub])
        foreach (expect_rty[sub][index])
          drop_read(expect_rty[sub][index].read);
      inflight[0].delete();
      inflight[1].delete();
      expect_ret.delete();
      expect_cor.delete();
      expect_rty[0].delete();
      expect_rty[1].delete();
      retry_queue.delete();
      retry_not_before.delete();
      rty_showing = 0;
      presented = 0;
      failed = 0;
      reissued = 0;
      half_pending[0] = 0;
      half_pending[1] = 0;
      outstanding[0] = 0;
      outstanding[1] = 0;
      slots[0].delete();
      slots[1].delete();
    endfunction

    // everything, as after test mode
    function void forget();
      flush();
      foreach (pending[sub])
        foreach (pending[sub][index])
          drop_read(pending[sub][index]);
      pending[0].delete();
      pending[1].delete();
      dfi_items[0].delete();
      dfi_items[1].delete();
      busy_until[0] = 0;
      busy_until[1] = 0;
      hold_armed = 0;
    endfunction

    function void drop_read(ckd_read read);
      ckd_read first = read.original != null ? read.original : read;
      if (by_tag.exists(first.tag) && by_tag[first.tag] == first) begin
        by_tag.delete(first.tag);
        tag_used[first.tag] = 0;
        if (unfinal.exists(first.address()) && unfinal[first.address()] > 0)
          unfinal[first.address()]--;
      end
    endfunction

    function bit idle();
      return pending[0].size() == 0 && pending[1].size() == 0 && retry_queue.size() == 0 &&
             inflight[0].size() == 0 && inflight[1].size() == 0 && expect_ret.size() == 0 &&
             expect_cor.size() == 0 && expect_rty[0].size() == 0 && expect_rty[1].size() == 0 &&
             dfi_items[0].size() == 0 && dfi_items[1].size() == 0 && !rty_showing && !half_pending[0] &&
             !half_pending[1];
    endfunction

    function int verdict_code(decode_t outcome, bit retried);
      case (outcome.outcome)
        OUTCOME_CLEAN: return VERDICT_CLEAN;
        OUTCOME_CORRECTED: return VERDICT_CORRECTED;
        default: return retried ? VERDICT_POISON : VERDICT_RETRY;
      endcase
    endfunction

    // one cycle: outputs of cycle t are stable, inputs of cycle t are chosen
    function void step(int cycle, channel_out_t out, ref channel_in_t in);
      bit events_at [2];
      bit reads_at [2];
      bit checking;
      bit lookup = reissue_taken == cycle - 1;

      // reset phases
      if (phase == PHASE_GRACE && cycle >= grace_end) begin
        flush();
        phase = PHASE_RESET;
      end
      checking = phase == PHASE_RUN;
      if (phase == PHASE_RESET)
        check_reset(cycle, out);

      // retry port readiness of this cycle
      if (rty_script.exists(cycle)) begin
        rty_ready_now = rty_script[cycle];
        rty_script.delete(cycle);
      end else if (rty_hold_low > 0) begin
        rty_hold_low--;
        rty_ready_now = 0;
      end else begin
        rty_ready_now = random.percent(rty_ready_percent);
      end
      in.rty_ready = rty_ready_now;

      if (checking) begin
        check_unknown(out);
        check_ret(cycle, out);
        check_cor(cycle, out);
        check_rty(cycle, out);
        check_readies(cycle, out);
        hold_armed = 1;
      end

      // payloads hold while their valids are low through a core reset as well
      if (hold_armed)
        check_hold(out);
      last_out = out;

      // scheduler
      generate_reads(cycle);
      choose_read(cycle, in);

      // DRAM and PHY
      drive_dfi(cycle, 0, in.dfi_valid_a, in.dfi_a);
      drive_dfi(cycle, 1, in.dfi_valid_b, in.dfi_b);

      // fabric writes
      if (write_percent > 0) begin
        if (random.percent(write_percent)) begin
          int address = random_address(random.below(2));
          void'(write_line(address, random.line()));
        end
      end

      // transfers at the edge that ends this cycle
      if (checking && present_valid && !present_retry && out.rdi_ready !== 1)
        stall_cycles++;
      if (phase != PHASE_RESET) begin
        if (present_valid && (present_retry ? out.rdi_retry_ready === 1 : out.rdi_ready === 1))
          take_read(cycle);
        if (rty_showing && rty_ready_now)
          take_retry_request(cycle);
      end

      // table slots, with three cycles of slack on the partition's release
      for (int sub = 0; sub < 2; sub++)
        if (slots[sub].size() > 0 && slots[sub][0].release_cycle >= 0 && slots[sub][0].release_cycle + 3 <= cycle)
          void'(slots[sub].pop_front());

      // receiver
      freed_before = freed_now;
      freed_now[0] = 0;
      freed_now[1] = 0;
      events_at[0] = 0;
      events_at[1] = 0;
      reads_at[0] = 0;
      reads_at[1] = 0;
      receive(cycle, 0, in.dfi_valid_a, in.dfi_a, events_at, reads_at);
      receive(cycle, 1, in.dfi_valid_b, in.dfi_b, events_at, reads_at);

      // throughput window
      if (cycle >= window_low && cycle < window_high && out.ret_cor_valid === 1)
        window_verdicts++;

      top.mark_cycle(id, cycle, lookup, phase == PHASE_RUN);
    endfunction

    function void check_unknown(channel_out_t out);
      if ($isunknown({out.rdi_ready, out.rdi_retry_ready, out.rty_valid, out.ret_valid, out.ret_cor_valid}))
        fail($sformatf("channel %0d: unknown control output", id));
    endfunction

    // during reset and the clear every valid output and both readies are low
    function void check_reset(int cycle, channel_out_t out);
      if (out.ret_valid !== 0 || out.ret_cor_valid !== 0 || out.rty_valid !== 0)
        fail($sformatf("channel %0d: valid output during core reset or clear", id));
      if (out.rdi_retry_ready !== 0)
        fail($sformatf("channel %0d: rdi_retry_ready high during core reset or clear", id));
      if (reset_rise < 0)
        begin
          if (out.rdi_ready !== 0)
            fail($sformatf("channel %0d: rdi_ready high during core reset", id));
          return;
        end
      if (out.rdi_ready === 1) begin
        if (cycle < reset_rise + CLEAR_CYCLES)
          fail($sformatf("channel %0d: rdi_ready high %0d cycles after rst_core_n rose, before the clear ends",
                         id, cycle - reset_rise));
        phase = PHASE_RUN;
        clear_end = cycle;
        clear_length = cycle - reset_rise;
        hold_armed = 0;
        return;
      end
      if (cycle > reset_rise + CLEAR_CYCLES + CLEAR_SLACK && !clear_reported) begin
        fail($sformatf("channel %0d: rdi_ready still low %0d cycles after rst_core_n rose", id,
                       cycle - reset_rise));
        clear_reported = 1;
      end
    endfunction

    function void check_ret(int cycle, channel_out_t out);
      while (expect_ret.size() > 0 && expect_ret[0].ret_high < cycle) begin
        fail($sformatf("channel %0d: no ret for %s, due at cycle %0d", id, expect_ret[0].read.name(),
                       expect_ret[0].ret_high));
        void'(expect_ret.pop_front());
      end
      if (out.ret_valid !== 1)
        return;
      returns++;
      if (expect_ret.size() == 0 || expect_ret[0].ret_low > cycle) begin
        fail($sformatf("channel %0d: unexpected ret, tag %0d status %0d", id, out.ret_tag, out.ret_status));
        return;
      end
      begin
        ckd_expect expected = expect_ret.pop_front();
        if (out.ret_tag !== expected.read.tag || out.ret_status !== 2'(expected.status))
          fail($sformatf("channel %0d: ret tag %0d status %0d, expected %s status %0d", id, out.ret_tag,
                         out.ret_status, expected.read.name(), expected.status));
        else if (expected.data_known && out.ret_data !== expected.ret_line)
          fail($sformatf("channel %0d: ret_data of %s differs from the burst", id, expected.read.name()));
      end
    endfunction

    function void check_cor(int cycle, channel_out_t out);
      while (expect_cor.size() > 0 && expect_cor[0].cor_high < cycle) begin
        fail($sformatf("channel %0d: no ret_cor for %s, due at cycle %0d", id, expect_cor[0].read.name(),
                       expect_cor[0].cor_high));
        drop_read(expect_cor[0].read);
        outstanding[expect_cor[0].read.sub]--;
        void'(expect_cor.pop_front());
      end
      if (out.ret_cor_valid !== 1)
        return;
      if (expect_cor.size() == 0 || expect_cor[0].cor_low > cycle) begin
        fail($sformatf("channel %0d: unexpected ret_cor, tag %0d verdict %0d", id, out.ret_cor_tag,
                       out.ret_cor_verdict));
        return;
      end
      begin
        ckd_expect expected = expect_cor.pop_front();
        ckd_read read = expected.read;
        int verdict = -1;
        decode_t chosen;
        bit matched = 0;
        if (out.ret_cor_tag !== read.tag)
          fail($sformatf("channel %0d: ret_cor tag %0d, expected %s", id, out.ret_cor_tag, read.name()));
        if (expected.framing) begin
          verdict = VERDICT_POISON;
          chosen = '0;
          matched = out.ret_cor_verdict === 2'(VERDICT_POISON) && out.ret_cor_device === 4'd0 &&
                    out.ret_cor_data === 64'd0;
        end else begin
          foreach (expected.outcomes[index]) begin
            decode_t outcome = expected.outcomes[index];
            int code = verdict_code(outcome, read.retry);
            if (!matched && out.ret_cor_verdict === 2'(code) && out.ret_cor_device === outcome.device &&
                out.ret_cor_data === outcome.corrected) begin
              matched = 1;
              verdict = code;
              chosen = outcome;
            end
          end
        end
        if (!matched) begin
          decode_t first = expected.framing ? '0 : expected.outcomes[0];
          int code = expected.framing ? VERDICT_POISON : verdict_code(first, read.retry);
          fail($sformatf("channel %0d: ret_cor of %s is %s device %0d data %h, expected %s device %0d data %h%s",
                         id, read.name(), verdict_name(out.ret_cor_verdict), out.ret_cor_device,
                         out.ret_cor_data, verdict_name(code), first.device, first.corrected,
                         expected.outcomes.size() > 1 ? " (or another erasure outcome)" : ""));
          verdict = out.ret_cor_verdict;
          chosen.outcome = OUTCOME_UNCORRECTABLE;
          chosen.device = out.ret_cor_device;
          chosen.corrected = out.ret_cor_data;
        end
        if (!read.retry && !expected.framing && verdict == VERDICT_POISON)
          fail($sformatf("channel %0d: %s poisoned at its first failure", id, read.name()));

        // model check: a corrected single-device error gives back the stored line
        if (matched && verdict <= VERDICT_CORRECTED && read.error_device >= 0 && expected.data_known &&
            expected.ret_line == burst_line(read.burst)) begin
          line_t fixed = verdict == VERDICT_CORRECTED ?
                         apply_correction(expected.ret_line, chosen.device, chosen.corrected) : expected.ret_line;
          if (fixed != read.data)
            fail($sformatf("channel %0d: corrected line of %s differs from the stored line", id, read.name()));
        end

        verdicts[verdict]++;
        if (verdict == VERDICT_RETRY)
          failed++;
        else
          read.release_cycle = cycle;
        outstanding[read.sub]--;
        freed_now[read.sub]++;
        report_verdict(cycle, read, verdict, chosen.device, expected.framing);
        if (verdict != VERDICT_RETRY)
          drop_read(read);
      end
    endfunction

    function void report_verdict(int cycle, ckd_read read, int verdict, logic [3:0] device, bit framing);
      ckd_event report_event;
      if (verdict == VERDICT_CLEAN)
        return;
      report_event = new();
      report_event.channel = id;
      report_event.kind = verdict == VERDICT_CORRECTED ? KIND_CORRECTED :
                          verdict == VERDICT_RETRY ? KIND_RETRY : KIND_POISON;
      report_event.sub = read.sub;
      report_event.rank = read.rank;
      report_event.bank = read.bank;
      report_event.row = read.row;
      report_event.device = verdict == VERDICT_CORRECTED ? device : framing ? 4'd15 : 4'd0;
      report_event.cycle_low = cycle;
      report_event.cycle_high = cycle;
      report_event.optional = 0;
      top.report(report_event);
    endfunction

    function void check_rty(int cycle, channel_out_t out);
      if (out.rty_valid === 1) begin
        if (rty_showing) begin
          if (out.rty_sub !== rty_current.read.sub || out.rty_tag !== rty_current.read.tag ||
              out.rty_rank !== rty_current.read.rank || out.rty_bank !== rty_current.read.bank ||
              out.rty_row !== rty_current.read.row)
            fail($sformatf("channel %0d: retry request changed before it was taken", id));
        end else begin
          int sub = out.rty_sub === 1'b1;
          if (expect_rty[sub].size() == 0) begin
            fail($sformatf("channel %0d: unexpected retry request, sub %0d tag %0d", id, sub, out.rty_tag));
          end else begin
            ckd_expect expected = expect_rty[sub][0];
            ckd_read read = expected.read;
            if (out.rty_tag !== read.tag || out.rty_rank !== read.rank || out.rty_bank !== read.bank ||
                out.rty_row !== read.row)
              fail($sformatf("channel %0d: retry request tag %0d rank %0d bank %0d row %0d, expected %s", id,
                             out.rty_tag, out.rty_rank, out.rty_bank, out.rty_row, read.name()));
            if (cycle < expected.cycle0 + 5)
              fail($sformatf("channel %0d: retry request of %s at cycle %0d after its burst, before 5", id,
                             read.name(), cycle - expected.cycle0));
            expected.retry_shown = cycle;
            rty_current = expected;
            rty_showing = 1;
            presented++;
          end
        end
      end else begin
        if (rty_showing)
          fail($sformatf("channel %0d: rty_valid fell before the request was taken", id));
        rty_showing = 0;
      end

      // The 6-cycle bound holds while the port holds no other request. An older
      // request that is not yet presented waits in the port's queue or in its table
      // slot for a free table cycle, so it lifts the bound too.
      for (int sub = 0; sub < 2; sub++) begin
        foreach (expect_rty[sub][index]) begin
          ckd_expect waiting = expect_rty[sub][index];
          if (waiting.retry_shown >= 0 || waiting.retry_unbounded)
            continue;
          if (cycle >= waiting.cycle0 + 4 && cycle <= waiting.retry_deadline && older_unshown(waiting))
            waiting.retry_unbounded = 1;
          else if (out.rty_valid === 1 && rty_current != waiting && cycle >= waiting.cycle0 + 4 &&
              cycle <= waiting.retry_deadline &&
              !(cycle == waiting.cycle0 + 5 && waiting.retry_deadline == cycle + 1 && rty_ready_now))
            waiting.retry_unbounded = 1;
          else if (cycle >= waiting.retry_deadline) begin
            fail($sformatf("channel %0d: no retry request for %s by cycle %0d after its burst", id,
                           waiting.read.name(), waiting.retry_deadline - waiting.cycle0));
            waiting.retry_unbounded = 1;
          end
        end
      end
    endfunction

    function bit older_unshown(ckd_expect waiting);
      for (int sub = 0; sub < 2; sub++)
        foreach (expect_rty[sub][index])
          if (expect_rty[sub][index].cycle0 < waiting.cycle0 && expect_rty[sub][index].retry_shown < 0)
            return 1;
      return 0;
    endfunction

    function void take_retry_request(int cycle);
      ckd_expect expected = rty_current;
      ckd_read first = expected.read;
      first.release_cycle = cycle + 1;
      void'(expect_rty[first.sub].pop_front());
      retry_queue.push_back(first);
      retry_not_before.push_back(cycle + 1 + random.range(0, reissue_delay_high));
      if (first.reissue_at > retry_not_before[$])
        retry_not_before[$] = first.reissue_at;
      rty_showing = 0;
    endfunction

    // Readies are registers and reflect every transfer up to the cycle before. An
    // entry counts as taken until two cycles after its ret_cor, and until the slot
    // model above frees it.
    function void check_readies(int cycle, channel_out_t out);
      int lower [2];
      int upper [2];
      bit must_low;
      bit must_high;
      for (int sub = 0; sub < 2; sub++) begin
        lower[sub] = inflight[sub].size() - (half_pending[sub] ? 1 : 0);
        upper[sub] = outstanding[sub] + freed_now[sub] + freed_before[sub];
        if (slots[sub].size() > upper[sub])
          upper[sub] = slots[sub].size();
      end
      must_low = failed > reissued || lower[0] > TABLE_DEPTH - 2 || lower[1] > TABLE_DEPTH - 2;
      must_high = failed == reissued && upper[0] <= TABLE_DEPTH - 2 && upper[1] <= TABLE_DEPTH - 2;
      if (must_low && out.rdi_ready === 1) begin
        if (failed > reissued)
          fail($sformatf("channel %0d: rdi_ready high while a failed read waits for its re-issue", id));
        else
          fail($sformatf("channel %0d: rdi_ready high with %0d and %0d reads in flight", id, lower[0], lower[1]));
      end
      if (must_high && out.rdi_ready !== 1) begin
        fail($sformatf("channel %0d: rdi_ready low with no retry waiting and %0d and %0d reads outstanding",
                       id, upper[0], upper[1]));
      end
      if (out.rdi_retry_ready !== (retry_queue.size() > 0))
        fail($sformatf("channel %0d: rdi_retry_ready is %0b with %0d taken retry requests waiting", id,
                       out.rdi_retry_ready, retry_queue.size()));
    endfunction

    function void check_hold(channel_out_t out);
      if (out.ret_valid !== 1 &&
          {out.ret_tag, out.ret_status, out.ret_data} !== {last_out.ret_tag, last_out.ret_status, last_out.ret_data})
        fail($sformatf("channel %0d: ret payload changed while ret_valid was low", id));
      if (out.ret_cor_valid !== 1 &&
          {out.ret_cor_tag, out.ret_cor_verdict, out.ret_cor_device, out.ret_cor_data} !==
          {last_out.ret_cor_tag, last_out.ret_cor_verdict, last_out.ret_cor_device, last_out.ret_cor_data})
        fail($sformatf("channel %0d: ret_cor payload changed while ret_cor_valid was low", id));
      if (out.rty_valid !== 1 &&
          {out.rty_sub, out.rty_tag, out.rty_rank, out.rty_bank, out.rty_row} !==
          {last_out.rty_sub, last_out.rty_tag, last_out.rty_rank, last_out.rty_bank, last_out.rty_row})
        fail($sformatf("channel %0d: rty payload changed while rty_valid was low", id));
    endfunction

    // scheduler: re-issues first, in the order their requests were taken
    function void choose_read(int cycle, ref channel_in_t in);
      ckd_read chosen = null;
      ckd_read reissue = null;
      bit prefer_new = 0;
      bit retry = 0;
      present_valid = 0;
      if (retry_queue.size() > 0) begin
        if (cycle >= retry_not_before[0] && last_taken[retry_queue[0].sub] != cycle - 1)
          reissue = retry_queue[0];
      end
      if (reissue != null && new_over_retry_percent > 0) begin
        if (random.percent(new_over_retry_percent))
          prefer_new = 1;
      end
      if (reissue == null || prefer_new) begin
        for (int choice = 0; choice < 2; choice++) begin
          int sub = (cycle + choice) % 2;
          if (pending[sub].size() > 0) begin
            if (last_taken[sub] != cycle - 1 && cycle >= pending[sub][0].not_before &&
                (chosen == null || pending[sub][0].serial < chosen.serial))
              chosen = pending[sub][0];
          end
        end
      end
      if (chosen == null && reissue != null) begin
        chosen = reissue;
        retry = 1;
      end
      if (chosen == null) begin
        in.rdi_valid = 0;
        if (idle_junk) begin
          logic [31:0] junk = random.word();
          {in.rdi_sub, in.rdi_tag, in.rdi_rank, in.rdi_bank, in.rdi_row, in.rdi_retry} = junk[23:0];
        end
        return;
      end
      present_valid = 1;
      present_retry = retry;
      present_read = chosen;
      in.rdi_valid = 1;
      in.rdi_sub = chosen.sub;
      in.rdi_tag = chosen.tag;
      in.rdi_rank = chosen.rank;
      in.rdi_bank = chosen.bank;
      in.rdi_row = chosen.row;
      in.rdi_retry = retry;
    endfunction

    function void take_read(int cycle);
      ckd_read read;
      int plan;
      if (last_taken[present_read.sub] == cycle - 1)
        fail("bench: two reads of one subchannel in consecutive cycles");
      if (!present_retry && failed > reissued)
        fail($sformatf("channel %0d: new read taken between a failure and its re-issue", id));
      if (present_retry) begin
        ckd_read first = retry_queue.pop_front();
        void'(retry_not_before.pop_front());
        read = new();
        read.serial = first.serial;
        read.tag = first.tag;
        read.sub = first.sub;
        read.rank = first.rank;
        read.bank = first.bank;
        read.row = first.row;
        read.line = first.line;
        read.retry = 1;
        read.original = first;
        read.plan_device = first.plan_device;
        read.burst_at = first.reissue_burst_at;
        plan = first.plan_retry;
        reissued++;
        reissue_taken = cycle;
        reads_retried++;
      end else begin
        read = present_read;
        void'(pending[read.sub].pop_front());
        plan = read.plan_first;
        if (!unfinal.exists(read.address()))
          unfinal[read.address()] = 0;
        unfinal[read.address()]++;
        reads_new++;
      end
      if (first_take < 0 && phase == PHASE_RUN)
        first_take = cycle;
      if (present_retry)
        read.original.reissue = read;
      read.taken_cycle = cycle;
      read.data = line_data(read.address());
      read.burst = inject(encode_line(read.data), read, plan);
      last_taken[read.sub] = cycle;
      inflight[read.sub].push_back(read);
      slots[read.sub].push_back(read);
      outstanding[read.sub]++;
      dram_issue(read, cycle);
    endfunction

    function void drive_dfi(int cycle, int sub, output logic valid, inout logic [HALF_WIDTH-1:0] data);
      while (dfi_items[sub].size() > 0 && dfi_items[sub][0].cycle < cycle) begin
        fail("bench: DFI item left behind");
        void'(dfi_items[sub].pop_front());
      end
      if (dfi_items[sub].size() > 0 && dfi_items[sub][0].cycle == cycle) begin
        valid = 1;
        data = dfi_items[sub][0].data;
        half_boundary[sub] = dfi_items[sub][0].boundary;
        void'(dfi_items[sub].pop_front());
      end else begin
        valid = 0;
        if (idle_junk)
          data = random.half();
      end
    endfunction

    // framing and matching of the interface, on the cycles as driven
    function void receive(int cycle, int sub, logic valid, logic [HALF_WIDTH-1:0] data,
                          ref bit events_at [2], ref bit reads_at [2]);
      if (phase != PHASE_RUN) begin
        half_pending[sub] = 0;
        if (valid && half_boundary[sub])
          boundary_drop(cycle, sub);
        return;
      end
      if (valid) begin
        if (!half_pending[sub]) begin
          half_pending[sub] = 1;
          half_data[sub] = data;
          return;
        end
        half_pending[sub] = 0;
        complete(cycle, sub, {data, half_data[sub]}, 0, events_at, reads_at);
      end else if (half_pending[sub]) begin
        half_pending[sub] = 0;
        complete(cycle, sub, '0, 1, events_at, reads_at);
      end
    endfunction

    // a valid cycle next to the end of the clear may be dropped or framed
    function void boundary_drop(int cycle, int sub);
      ckd_event report_event = new();
      report_event.channel = id;
      report_event.kind = KIND_DROPPED;
      report_event.sub = sub[0];
      report_event.rank = 0;
      report_event.bank = 0;
      report_event.row = 0;
      report_event.device = 0;
      report_event.cycle_low = cycle + 5;
      report_event.cycle_high = cycle + 7;
      report_event.optional = 1;
      top.report(report_event);
    endfunction

    function void complete(int cycle, int sub, burst_t burst, bit framing, ref bit events_at [2],
                           ref bit reads_at [2]);
      ckd_expect expected;
      ckd_read read;
      int late = 0;

      // subchannel B waits a cycle behind any event of A in the same cycle
      if (sub == 1 && events_at[0])
        late = 1;
      events_at[sub] = 1;

      if (inflight[sub].size() == 0) begin
        ckd_event report_event = new();
        report_event.channel = id;
        report_event.kind = KIND_DROPPED;
        report_event.sub = sub[0];
        report_event.rank = 0;
        report_event.bank = 0;
        report_event.row = 0;
        report_event.device = 0;
        report_event.cycle_low = cycle + 5 + late;
        report_event.cycle_high = cycle + 5 + late;
        report_event.optional = half_boundary[sub];
        top.report(report_event);
        dropped++;
        return;
      end

      read = inflight[sub].pop_front();
      reads_at[sub] = 1;
      expected = new();
      expected.read = read;
      expected.cycle0 = cycle;
      expected.ret_low = cycle + 2 + late;
      expected.ret_high = cycle + 2 + late;
      expected.cor_low = cycle + 5 + late;
      expected.cor_high = cycle + 5 + late;
      expected.framing = framing;
      expected.retry_deadline = cycle + 5 + (sub == 1 && events_at[0] ? 1 : 0);
      expected.retry_unbounded = 0;
      if (framing) begin
        expected.status = STATUS_FRAMING;
        expected.data_known = 0;
        framing_errors++;
      end else begin
        expected.status = read.retry ? STATUS_RETRIED : STATUS_FIRST;
        expected.data_known = 1;
        expected.ret_line = burst_line(burst);
        if (read.retry) begin
          logic [31:0] entries[$];
          top.map_candidates(id, read.map_index(), read.taken_cycle, read.first_valid_cycle, entries);
          foreach (entries[index]) begin
            int erased = entries[index][5:4] == 2'b01 && entries[index][3:0] <= 4'd9 ? int'(entries[index][3:0]) : -1;
            decode_t outcome = decode_burst(burst, erased);
            bit known = 0;
            foreach (expected.outcomes[other])
              if (expected.outcomes[other] == outcome)
                known = 1;
            if (!known)
              expected.outcomes.push_back(outcome);
          end
        end else begin
          expected.outcomes.push_back(decode_burst(burst, -1));
          if (expected.outcomes[0].outcome == OUTCOME_UNCORRECTABLE)
            expect_rty[sub].push_back(expected);
        end
      end
      expect_ret.push_back(expected);
      expect_cor.push_back(expected);
    endfunction
  endclass

endpackage
