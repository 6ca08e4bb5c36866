module ckd_retry
  import ckd_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   rst_pin_n,
  input  logic                                   scan_en,
  input  logic                                   active_next,

  input  logic                                   take_retry,
  input  logic                                   room_next,
  output logic                                   rdi_ready,
  output logic                                   rdi_retry_ready,

  input  logic                                   verdict_valid,
  input  logic                                   verdict_sub,
  input  logic                                   verdict_retry,
  input  logic [TABLE_ADDR_WIDTH-1:0]            verdict_slot,
  input  logic [REQUEST_WIDTH-1:0]               verdict_request,

  output logic [SUBS-1:0][SLOT_PTR_WIDTH-1:0]    release_ptr,

  output logic [SUBS-1:0]                        readback_request,
  output logic [SUBS-1:0][TABLE_ADDR_WIDTH-1:0]  readback_slot,
  input  logic [SUBS-1:0]                        readback_valid,
  input  logic [SUBS-1:0][REQUEST_WIDTH-1:0]     readback_data,

  output logic                                   rty_valid,
  output logic                                   rty_sub,
  output logic [TAG_WIDTH-1:0]                   rty_tag,
  output logic [RANK_WIDTH-1:0]                  rty_rank,
  output logic [BANK_WIDTH-1:0]                  rty_bank,
  output logic [ROW_WIDTH-1:0]                   rty_row,
  input  logic                                   rty_ready
);

  localparam int COUNT_WIDTH = SLOT_PTR_WIDTH + 1;
  localparam int ENTRY_WIDTH = 1 + TABLE_ADDR_WIDTH + REQUEST_WIDTH;
  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_PTR_WIDTH = 3;

  logic                         take;
  logic                         port_free;
  logic                         fail;
  logic                         eligible;
  logic                         direct;
  logic [QUEUE_PTR_WIDTH:0]     queued;
  logic                         queue_empty;
  logic [SUBS-1:0]              waiting_none;
  logic [SUBS-1:0]              readback_wanted;
  logic                         readback_arriving;
  logic [ENTRY_WIDTH-1:0]       readback_entry;
  logic [ENTRY_WIDTH-1:0]       verdict_entry;
  logic [TABLE_ADDR_WIDTH-1:0]  rty_slot;

  assign take = rty_valid && rty_ready;
  assign port_free = !rty_valid || rty_ready;
  assign fail = verdict_valid && verdict_retry;
  assign queue_empty = queued == '0;

  // a first failure skips the table when nothing of its subchannel waits there and the queue has room
  assign eligible = fail && waiting_none[verdict_sub];
  assign direct = eligible
                && queued + (QUEUE_PTR_WIDTH+1)'(readback_arriving) < (QUEUE_PTR_WIDTH+1)'(QUEUE_DEPTH);

  // a taken request frees its slot a cycle later, which keeps rty_ready off the slot flags
  logic                        taken_last;
  logic                        taken_last_sub;
  logic [TABLE_ADDR_WIDTH-1:0] taken_last_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_last <= 1'b0;
    end else begin
      taken_last <= take;
    end
  end

  always_ff @(posedge clk) begin
    taken_last_sub <= rty_sub;
    taken_last_slot <= rty_slot;
  end

  // failed slots stay allocated until their request is taken
  for (genvar sub = 0; sub < SUBS; sub++) begin : g_sub
    logic [TABLE_DEPTH-1:0]    pending;
    logic [SLOT_PTR_WIDTH-1:0] verdict_ptr;
    logic [SLOT_PTR_WIDTH-1:0] free_ptr;
    logic [SLOT_PTR_WIDTH-1:0] scan_ptr;
    logic [SLOT_PTR_WIDTH-1:0] waiting;
    logic                      verdict_here;
    logic                      fail_here;
    logic                      defer_here;
    logic                      take_here;
    logic                      claim_here;
    logic                      release_now;
    logic                      scan_pending;

    assign verdict_here = verdict_valid && verdict_sub == 1'(sub);
    assign fail_here = fail && verdict_sub == 1'(sub);
    assign defer_here = fail_here && !direct;
    assign take_here = taken_last && taken_last_sub == 1'(sub);
    assign claim_here = readback_valid[sub];
    assign release_now = free_ptr != verdict_ptr && !pending[free_ptr[TABLE_ADDR_WIDTH-1:0]];
    assign scan_pending = scan_ptr != verdict_ptr && pending[scan_ptr[TABLE_ADDR_WIDTH-1:0]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending <= '0;
        verdict_ptr <= '0;
        free_ptr <= '0;
        scan_ptr <= '0;
        waiting <= '0;
      end else begin
        if (fail_here) begin
          pending[verdict_slot] <= 1'b1;
        end
        if (take_here) begin
          pending[taken_last_slot] <= 1'b0;
        end
        if (verdict_here) begin
          verdict_ptr <= verdict_ptr + 1'b1;
        end
        if (release_now) begin
          free_ptr <= free_ptr + 1'b1;
        end

        // the scan pointer stops at the oldest request that waits in the table, until its answer arrives
        if (waiting_none[sub]) begin
          if (verdict_here) begin
            scan_ptr <= defer_here ? verdict_ptr : verdict_ptr + 1'b1;
          end
        end else if (claim_here || (scan_ptr != verdict_ptr && !scan_pending)) begin
          scan_ptr <= scan_ptr + 1'b1;
        end

        if (defer_here && !claim_here) begin
          waiting <= waiting + 1'b1;
        end else if (claim_here && !defer_here) begin
          waiting <= waiting - 1'b1;
        end
      end
    end

    assign waiting_none[sub] = waiting == '0;
    assign release_ptr[sub] = free_ptr;
    assign readback_wanted[sub] = !waiting_none[sub] && scan_pending;
    assign readback_slot[sub] = scan_ptr[TABLE_ADDR_WIDTH-1:0];
  end

  // read-back of the next waiting request, subchannel A first
  // the answer needs a queue place a cycle later, after a failure that may take one now
  logic readback_allowed;

  assign readback_allowed = !readback_arriving
                            && queued + (QUEUE_PTR_WIDTH+1)'(eligible) < (QUEUE_PTR_WIDTH+1)'(QUEUE_DEPTH);
  assign readback_request[0] = readback_allowed && readback_wanted[0];
  assign readback_request[1] = readback_allowed && readback_wanted[1] && !readback_wanted[0];

  assign readback_arriving = |readback_valid;
  assign readback_entry = {readback_valid[1], readback_slot[readback_valid[1]], readback_data[readback_valid[1]]};
  assign verdict_entry = {verdict_sub, verdict_slot, verdict_request};

  // queue of requests that wait with their payload, so that the port shows the next one after a take
  // a read-back answer and a failure are always written, the answer first, and the port register takes
  // the oldest entry, while only the pointers follow the late rty_ready
  logic                                    pop;
  logic [QUEUE_PTR_WIDTH:0]                pushed;
  logic [QUEUE_PTR_WIDTH-1:0]              queue_read;
  logic [QUEUE_PTR_WIDTH-1:0]              queue_write;
  logic [QUEUE_PTR_WIDTH-1:0]              verdict_place;
  logic [QUEUE_DEPTH-1:0][ENTRY_WIDTH-1:0] queue;

  logic                       candidate;
  logic [QUEUE_PTR_WIDTH:0]   queued_taken;
  logic [QUEUE_PTR_WIDTH:0]   queued_held;
  logic [QUEUE_PTR_WIDTH-1:0] read_taken;
  logic [QUEUE_PTR_WIDTH-1:0] read_held;

  assign candidate = !queue_empty || readback_arriving || direct;
  assign pushed = (QUEUE_PTR_WIDTH+1)'(readback_arriving) + (QUEUE_PTR_WIDTH+1)'(direct);
  assign pop = port_free && candidate;
  assign verdict_place = queue_write + QUEUE_PTR_WIDTH'(readback_arriving);

  // both outcomes of the port are prepared, and rty_ready picks one at the registers
  assign queued_taken = queued + pushed - (QUEUE_PTR_WIDTH+1)'(candidate);
  assign queued_held = queued + pushed - (QUEUE_PTR_WIDTH+1)'(candidate && !rty_valid);
  assign read_taken = queue_read + QUEUE_PTR_WIDTH'(candidate);
  assign read_held = queue_read + QUEUE_PTR_WIDTH'(candidate && !rty_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
      queue_read <= '0;
      queue_write <= '0;
    end else begin
      queued <= rty_ready ? queued_taken : queued_held;
      queue_read <= rty_ready ? read_taken : read_held;
      queue_write <= queue_write + QUEUE_PTR_WIDTH'(pushed);
    end
  end

  for (genvar place = 0; place < QUEUE_DEPTH; place++) begin : g_queue
    logic                   answer_here;
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] entry;

    assign answer_here = readback_arriving && queue_write == QUEUE_PTR_WIDTH'(place);

    ckd_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (answer_here || (direct && verdict_place == QUEUE_PTR_WIDTH'(place))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= answer_here ? readback_entry : verdict_entry;
    end

    assign queue[place] = entry;
  end

  // retry port register
  logic [ENTRY_WIDTH-1:0] load_entry;

  always_comb begin
    if (!queue_empty) begin
      load_entry = queue[queue_read];
    end else if (readback_arriving) begin
      load_entry = readback_entry;
    end else begin
      load_entry = verdict_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rty_valid <= 1'b0;
    end else begin
      rty_valid <= (rty_ready ? candidate : rty_valid || candidate) && rst_pin_n;
    end
  end

  // plain enables, because the load follows the late rty_ready
  always_ff @(posedge clk) begin
    if (pop && rst_pin_n) begin
      {rty_sub, rty_slot, rty_row, rty_bank, rty_rank, rty_tag} <= load_entry;
    end
  end

  // raised and taken requests not yet re-issued
  // rdi_ready stays low from a retry verdict rather than from its presentation, so that a request that
  // waits for its read-back is not overtaken by a new read
  logic [COUNT_WIDTH-1:0] outstanding;
  logic [COUNT_WIDTH-1:0] taken;
  logic                   outstanding_none_next;
  logic                   taken_some_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      taken <= '0;
    end else begin
      if (fail && !take_retry) begin
        outstanding <= outstanding + 1'b1;
      end else if (take_retry && !fail) begin
        outstanding <= outstanding - 1'b1;
      end
      if (take && !take_retry) begin
        taken <= taken + 1'b1;
      end else if (take_retry && !take) begin
        taken <= taken - 1'b1;
      end
    end
  end

  assign outstanding_none_next = fail ? 1'b0
                                      : outstanding == '0 || (outstanding == COUNT_WIDTH'(1) && take_retry);
  assign taken_some_next = take ? 1'b1
                                : taken > COUNT_WIDTH'(1) || (taken == COUNT_WIDTH'(1) && !take_retry);

  // readies from the next state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdi_ready <= 1'b0;
      rdi_retry_ready <= 1'b0;
    end else begin
      rdi_ready <= active_next && rst_pin_n && room_next && outstanding_none_next;
      rdi_retry_ready <= active_next && rst_pin_n && taken_some_next;
    end
  end

endmodule
