module ckd_mark_arbiter
  import ckd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       mark_valid,
  input  logic [MAP_INDEX_WIDTH-1:0] mark_index,
  input  logic [DEVICE_WIDTH-1:0]    mark_device,

  input  logic                       map_start,
  input  logic                       map_write,
  input  logic [MAP_INDEX_WIDTH-1:0] map_index,
  input  logic [MAP_DATA_WIDTH-1:0]  map_wdata,
  input  logic [3:0]                 map_strobe,
  output logic                       map_done,

  output logic                       mrk_valid,
  input  logic                       mrk_ready,
  output logic                       mrk_write,
  output logic [MAP_INDEX_WIDTH-1:0] mrk_index,
  output logic [MAP_DATA_WIDTH-1:0]  mrk_wdata,
  input  logic                       mrk_rvalid,
  input  logic [MAP_DATA_WIDTH-1:0]  mrk_rdata,

  output logic [7:0]                 lost_count,
  output logic [11:0]                lost_mark
);

  localparam int DEPTH = 4;

  logic [MAP_INDEX_WIDTH-1:0] queue_index [DEPTH];
  logic [DEVICE_WIDTH-1:0]    queue_device [DEPTH];
  logic [1:0]                 write_pointer;
  logic [1:0]                 read_pointer;
  logic [2:0]                 queue_count;
  logic [2:0]                 queue_count_next;
  logic                       marks_waiting;
  logic                       push;
  logic                       pop;

  logic                       apb_queued;
  logic                       apb_reading;
  logic                       apb_writing;
  logic [2:0]                 apb_ahead;
  logic                       apb_idle;
  logic                       full_write;

  logic                       out_apb;
  logic                       taken;
  logic                       out_free;
  logic                       mark_turn;
  logic                       load_apb;
  logic                       load_merge;
  logic                       load_mark;
  logic                       load;
  logic [31:0]                strobe_mask;
  logic [31:0]                merged;
  logic                       gated_clk;
  logic                       lost;

  // output stage
  assign taken = mrk_valid & mrk_ready;
  assign out_free = ~mrk_valid | mrk_ready;

  // a map access waits for the marks queued before it, marks of the same cycle included
  assign apb_idle = ~apb_queued & ~apb_reading & ~apb_writing;
  assign full_write = map_write & (map_strobe == 4'hF);
  assign mark_turn = (queue_count != 3'd0) & (apb_idle | (apb_queued & (apb_ahead != 3'd0)));
  assign load_apb = out_free & apb_queued & (apb_ahead == 3'd0);
  assign load_merge = apb_reading & mrk_rvalid & map_write;
  assign load_mark = out_free & mark_turn;
  assign load = load_apb | load_merge | load_mark;

  assign map_done = (apb_writing & taken) | (apb_reading & mrk_rvalid & ~map_write);

  // mark queue, four marks with the one in the output stage
  assign marks_waiting = mrk_valid & ~out_apb;
  assign push = mark_valid & ((queue_count + 3'(marks_waiting)) < 3'(DEPTH));
  assign pop = load_mark;
  assign queue_count_next = queue_count + 3'(push) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_index[write_pointer] <= mark_index;
      queue_device[write_pointer] <= mark_device;
    end
  end

  // lost marks
  assign lost = mark_valid & ~push;

  // plain registers on the free clock, because the layout ECO places them in
  // the routed top and a new gated clock there would need a tree of its own
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_count <= 8'd0;
      lost_mark <= 12'd0;
    end else if (lost) begin
      if (lost_count != 8'hFF) begin
        lost_count <= lost_count + 8'd1;
      end
      lost_mark <= {mark_index, mark_device};
    end
  end

  // map access from the register file
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_queued <= 1'b0;
      apb_reading <= 1'b0;
      apb_writing <= 1'b0;
      apb_ahead <= 3'd0;
    end else begin
      if (map_start) begin
        apb_queued <= 1'b1;
        apb_ahead <= queue_count_next;
      end else if (load_apb) begin
        apb_queued <= 1'b0;
      end else if (apb_queued & pop) begin
        apb_ahead <= apb_ahead - 3'd1;
      end
      apb_reading <= (apb_reading & ~mrk_rvalid) | (load_apb & ~full_write);
      apb_writing <= (apb_writing & ~taken) | (load_apb & full_write) | load_merge;
    end
  end

  // partial writes merge the entry read back
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      strobe_mask[8*b +: 8] = {8{map_strobe[b]}};
    end
  end

  assign merged = (mrk_rdata & ~strobe_mask) | (map_wdata & strobe_mask);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mrk_valid <= 1'b0;
    end else begin
      mrk_valid <= load | (mrk_valid & ~mrk_ready);
    end
  end

  ckd_clock_gate u_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (load_mark) begin
      out_apb <= 1'b0;
      mrk_write <= 1'b1;
      mrk_index <= queue_index[read_pointer];
      mrk_wdata <= {26'd0, MAP_STATE_MARKED, queue_device[read_pointer]};
    end else begin
      out_apb <= 1'b1;
      mrk_write <= load_merge | full_write;
      mrk_index <= map_index;
      mrk_wdata <= load_merge ? merged : map_wdata;
    end
  end

endmodule
