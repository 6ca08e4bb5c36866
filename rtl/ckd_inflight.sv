module ckd_inflight
  import ckd_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   test_mode,

  input  logic                                   rdi_valid,
  input  logic                                   rdi_sub,
  input  logic [TAG_WIDTH-1:0]                   rdi_tag,
  input  logic [RANK_WIDTH-1:0]                  rdi_rank,
  input  logic [BANK_WIDTH-1:0]                  rdi_bank,
  input  logic [ROW_WIDTH-1:0]                   rdi_row,
  input  logic                                   rdi_retry,
  input  logic                                   ready,
  input  logic                                   retry_ready,
  output logic                                   take_retry,

  output logic                                   lookup_valid,
  output logic [MAP_INDEX_WIDTH-1:0]             lookup_index,
  input  logic                                   lookup_marked,
  input  logic [DEVICE_WIDTH-1:0]                lookup_device,

  input  logic [SUBS-1:0]                        pop,
  output logic [SUBS-1:0]                        head_valid,
  output logic [SUBS-1:0][TABLE_WIDTH-1:0]       head_entry,
  output logic [SUBS-1:0][TABLE_ADDR_WIDTH-1:0]  head_slot,

  input  logic [SUBS-1:0][SLOT_PTR_WIDTH-1:0]    release_ptr,
  output logic                                   room_next,

  input  logic [SUBS-1:0]                        readback_request,
  input  logic [SUBS-1:0][TABLE_ADDR_WIDTH-1:0]  readback_slot,
  output logic [SUBS-1:0]                        readback_valid,
  output logic [SUBS-1:0][REQUEST_WIDTH-1:0]     readback_data
);

  localparam int ISSUE_WIDTH = REQUEST_WIDTH + 1 + TABLE_ADDR_WIDTH + 1;

  // transfer at the pin
  logic take;

  assign take_retry = rdi_valid && rdi_retry && retry_ready;
  assign take = take_retry || (rdi_valid && !rdi_retry && ready);

  logic [SUBS-1:0][SLOT_PTR_WIDTH-1:0] allocate_ptr;

  // issue register, then the map lookup of a re-issued read
  logic                   issue_clk;
  logic                   issue_valid;
  logic [ISSUE_WIDTH-1:0] issue;
  logic                   issue_sub;
  logic                   issue_retried;
  logic [RANK_WIDTH-1:0]  issue_rank;
  logic [ROW_WIDTH-1:0]   issue_row;

  // the payload loads with any valid, so the late ready stays off the clock gate
  ckd_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (rdi_valid),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue <= {rdi_sub, allocate_ptr[rdi_sub][TABLE_ADDR_WIDTH-1:0], rdi_retry,
              rdi_row, rdi_bank, rdi_rank, rdi_tag};
  end

  assign issue_sub = issue[ISSUE_WIDTH-1];
  assign issue_retried = issue[REQUEST_WIDTH];
  assign issue_rank = issue[ENTRY_RANK +: RANK_WIDTH];
  assign issue_row = issue[ENTRY_ROW +: ROW_WIDTH];

  assign lookup_valid = issue_valid && issue_retried;
  assign lookup_index = {issue_sub, issue_rank, issue_row};

  // write register, with the map answer joined to the entry
  logic                        write_clk;
  logic                        write_valid;
  logic [ISSUE_WIDTH-1:0]      write_issue;
  logic                        write_sub;
  logic                        write_retried;
  logic [TABLE_ADDR_WIDTH-1:0] write_slot;
  logic [REQUEST_WIDTH-1:0]    write_request;
  logic [TABLE_WIDTH-1:0]      write_entry;

  ckd_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (issue_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_issue <= issue;
  end

  assign {write_sub, write_slot, write_retried, write_request} = write_issue;

  always_comb begin
    write_entry = '0;
    write_entry[ENTRY_TAG +: REQUEST_WIDTH] = write_request;
    write_entry[ENTRY_RETRIED] = write_retried;
    write_entry[ENTRY_MARKED] = write_retried && lookup_marked;
    write_entry[ENTRY_DEVICE +: DEVICE_WIDTH] = write_retried ? lookup_device : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      issue_valid <= take;
      write_valid <= issue_valid;
    end
  end

  // table room, counted from the allocation pointer so that it covers this cycle's transfer
  logic [SUBS-1:0] room;

  for (genvar sub = 0; sub < SUBS; sub++) begin : g_room
    logic [SLOT_PTR_WIDTH-1:0] used;

    assign used = allocate_ptr[sub] - release_ptr[sub];
    assign room[sub] = take && rdi_sub == 1'(sub) ? used < SLOT_PTR_WIDTH'(TABLE_DEPTH - 2)
                                                  : used < SLOT_PTR_WIDTH'(TABLE_DEPTH - 1);
  end

  assign room_next = &room;

  // re-issued reads are taken without a room check, so the table must never overflow
  for (genvar sub = 0; sub < SUBS; sub++) begin : g_room_check
    always_ff @(posedge clk) begin
      if (rst_n && take && rdi_sub == 1'(sub)) begin
        assert (allocate_ptr[sub] - release_ptr[sub] != SLOT_PTR_WIDTH'(TABLE_DEPTH));
      end
    end
  end

  // one table per subchannel
  for (genvar sub = 0; sub < SUBS; sub++) begin : g_table
    logic                        write_here;
    logic                        read_ahead;
    logic                        readback;
    logic                        bypass;
    logic                        ahead_pending;
    logic                        readback_pending;
    logic [SLOT_PTR_WIDTH-1:0]   written_ptr;
    logic [SLOT_PTR_WIDTH-1:0]   read_ptr;
    logic [SLOT_PTR_WIDTH-1:0]   head_ptr;
    logic [1:0]                  head_count;
    logic                        push;
    logic [TABLE_WIDTH-1:0]      push_entry;
    logic                        ram_enable;
    logic [TABLE_ADDR_WIDTH-1:0] ram_addr;
    logic [TABLE_WIDTH-1:0]      ram_rdata;
    logic [1:0][TABLE_WIDTH-1:0] head;

    // the issue write always takes the port, the read-ahead comes next
    assign write_here = write_valid && write_sub == 1'(sub);
    assign read_ahead = !write_here && read_ptr != written_ptr
                        && 2'(head_count + 2'(ahead_pending)) < 2'd2;
    assign readback = !write_here && !read_ahead && readback_request[sub];
    assign bypass = write_here && read_ptr == written_ptr && !ahead_pending && head_count < 2'd2;

    assign ram_enable = write_here || read_ahead || readback;

    always_comb begin
      if (write_here) begin
        ram_addr = write_slot;
      end else if (read_ahead) begin
        ram_addr = read_ptr[TABLE_ADDR_WIDTH-1:0];
      end else begin
        ram_addr = readback_slot[sub];
      end
    end

    ckd_sram_64x28 u_table (
      .clk       (clk),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .enable    (ram_enable),
      .write     (write_here),
      .addr      (ram_addr),
      .wdata     (write_entry),
      .rdata     (ram_rdata)
    );

    assign readback_valid[sub] = readback_pending;
    assign readback_data[sub] = ram_rdata[ENTRY_TAG +: REQUEST_WIDTH];

    // pointers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        allocate_ptr[sub] <= '0;
        written_ptr <= '0;
        read_ptr <= '0;
        head_ptr <= '0;
        ahead_pending <= 1'b0;
        readback_pending <= 1'b0;
      end else begin
        if (take && rdi_sub == 1'(sub)) begin
          allocate_ptr[sub] <= allocate_ptr[sub] + 1'b1;
        end
        if (write_here) begin
          written_ptr <= written_ptr + 1'b1;
        end
        if (read_ahead || bypass) begin
          read_ptr <= read_ptr + 1'b1;
        end
        if (pop[sub]) begin
          head_ptr <= head_ptr + 1'b1;
        end
        ahead_pending <= read_ahead;
        readback_pending <= readback;
      end
    end

    // head entries, read ahead two deep
    assign push = ahead_pending || bypass;
    assign push_entry = ahead_pending ? ram_rdata : write_entry;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_count <= '0;
      end else if (push && !pop[sub]) begin
        head_count <= head_count + 1'b1;
      end else if (pop[sub] && !push) begin
        head_count <= head_count - 1'b1;
      end
    end

    logic [1:0] head_load;
    logic [1:0] head_clk;

    always_comb begin
      head_load[0] = (push && (head_count == 2'd0 || (head_count == 2'd1 && pop[sub])))
                     || (pop[sub] && head_count == 2'd2);
      head_load[1] = push && (head_count == 2'd1 ? !pop[sub] : head_count == 2'd2);
    end

    for (genvar position = 0; position < 2; position++) begin : g_head
      ckd_clock_gate u_head_gate (
        .clk       (clk),
        .enable    (head_load[position]),
        .scan_en   (scan_en),
        .gated_clk (head_clk[position])
      );
    end

    always_ff @(posedge head_clk[0]) begin
      head[0] <= pop[sub] && head_count == 2'd2 ? head[1] : push_entry;
    end

    always_ff @(posedge head_clk[1]) begin
      head[1] <= push_entry;
    end

    assign head_valid[sub] = head_count != 2'd0;
    assign head_entry[sub] = head[0];
    assign head_slot[sub] = head_ptr[TABLE_ADDR_WIDTH-1:0];
  end

endmodule
