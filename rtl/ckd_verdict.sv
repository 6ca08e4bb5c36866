module ckd_verdict
  import ckd_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  start,
  input  logic                                  word_bank,
  input  logic                                  head_valid,
  input  logic [TABLE_WIDTH-1:0]                head_entry,
  input  logic [TABLE_ADDR_WIDTH-1:0]           head_slot,
  output logic                                  pop,

  input  logic                                  finish,
  input  logic                                  framing,
  output logic                                  ret_request,
  output logic [TAG_WIDTH-1:0]                  ret_tag,
  output logic [1:0]                            ret_status,

  input  logic [CODEWORDS-1:0]                  clean,
  input  logic [CODEWORDS-1:0][DEVICES-1:0]     location,

  output logic                                  select_bank,
  output logic [DEVICES-1:0]                    select_device,

  output logic                                  event_valid,
  output logic                                  cor_valid,
  output logic [TAG_WIDTH-1:0]                  cor_tag,
  output logic [1:0]                            cor_verdict,
  output logic [DEVICE_WIDTH-1:0]               cor_device,
  output logic                                  err_valid,
  output logic [1:0]                            err_kind,
  output logic [RANK_WIDTH-1:0]                 err_rank,
  output logic [BANK_WIDTH-1:0]                 err_bank,
  output logic [ROW_WIDTH-1:0]                  err_row,
  output logic [DEVICE_WIDTH-1:0]               err_device,
  output logic                                  retry,
  output logic [TABLE_ADDR_WIDTH-1:0]           slot,
  output logic [REQUEST_WIDTH-1:0]              request
);

  localparam int CONTEXT_WIDTH = ENTRY_USED + TABLE_ADDR_WIDTH + 1;

  // burst context, taken from the table head with the first half
  logic                     context_clk;
  logic                     owned;
  logic [CONTEXT_WIDTH-1:0] context_early;

  assign pop = start && head_valid;

  ckd_clock_gate u_context_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (context_clk)
  );

  always_ff @(posedge context_clk) begin
    context_early <= {word_bank, head_slot, head_entry[ENTRY_USED-1:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owned <= 1'b0;
    end else if (start) begin
      owned <= head_valid;
    end
  end

  // speculative return
  assign ret_request = finish && owned;
  assign ret_tag = context_early[ENTRY_TAG +: TAG_WIDTH];

  always_comb begin
    if (framing) begin
      ret_status = STATUS_FRAMING;
    end else if (context_early[ENTRY_RETRIED]) begin
      ret_status = STATUS_RETRIED;
    end else begin
      ret_status = STATUS_FIRST;
    end
  end

  // event stages 2 to 4
  logic stage2_valid;
  logic stage2_framing;
  logic stage3_valid;
  logic stage4_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_framing <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage2_valid <= finish;
      stage2_framing <= framing;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  logic                     late_clk;
  logic [CONTEXT_WIDTH-1:0] context_late;
  logic                     owned_late;
  logic                     framing_late;

  ckd_clock_gate u_late_gate (
    .clk       (clk),
    .enable    (stage2_valid),
    .scan_en   (scan_en),
    .gated_clk (late_clk)
  );

  always_ff @(posedge late_clk) begin
    context_late <= context_early;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owned_late <= 1'b0;
      framing_late <= 1'b0;
    end else if (stage2_valid) begin
      owned_late <= owned;
      framing_late <= stage2_framing;
    end
  end

  logic                        marked;
  logic [DEVICE_WIDTH-1:0]     marked_device;
  logic                        retried;
  logic [TABLE_ADDR_WIDTH-1:0] late_slot;
  logic                        late_bank;

  assign marked = context_late[ENTRY_MARKED];
  assign marked_device = context_late[ENTRY_DEVICE +: DEVICE_WIDTH];
  assign retried = context_late[ENTRY_RETRIED];
  assign late_slot = context_late[ENTRY_USED +: TABLE_ADDR_WIDTH];
  assign late_bank = context_late[CONTEXT_WIDTH-1];

  // agreement of the eight codewords
  logic [DEVICES-1:0] candidate;
  logic               all_clean;

  always_comb begin
    all_clean = &clean;
    for (int device = 0; device < DEVICES; device++) begin
      candidate[device] = !marked || marked_device == DEVICE_WIDTH'(device);
      for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
        candidate[device] &= clean[codeword] || location[codeword][device];
      end
    end
  end

  logic [DEVICE_WIDTH-1:0] candidate_index;

  always_comb begin
    candidate_index = '0;
    for (int device = 0; device < DEVICES; device++) begin
      candidate_index |= candidate[device] ? DEVICE_WIDTH'(device) : '0;
    end
  end

  logic                    agreed_clean;
  logic                    agreed_corrected;
  logic [DEVICE_WIDTH-1:0] agreed_index;

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      agreed_clean <= all_clean;
      agreed_corrected <= !all_clean && |candidate;
      agreed_index <= candidate_index;
      select_device <= !all_clean && !framing_late ? candidate : '0;
    end
  end

  assign select_bank = late_bank;

  // verdict
  logic corrected;

  assign corrected = !framing_late && !agreed_clean && agreed_corrected;
  assign event_valid = stage4_valid;
  assign cor_valid = stage4_valid && owned_late;
  assign cor_tag = context_late[ENTRY_TAG +: TAG_WIDTH];
  assign cor_device = corrected ? agreed_index : '0;
  assign slot = late_slot;
  assign request = context_late[ENTRY_TAG +: REQUEST_WIDTH];

  always_comb begin
    if (framing_late) begin
      cor_verdict = VERDICT_POISON;
    end else if (agreed_clean) begin
      cor_verdict = VERDICT_CLEAN;
    end else if (agreed_corrected) begin
      cor_verdict = VERDICT_CORRECTED;
    end else if (retried) begin
      cor_verdict = VERDICT_POISON;
    end else begin
      cor_verdict = VERDICT_RETRY;
    end
  end

  assign retry = cor_valid && cor_verdict == VERDICT_RETRY;

  // error report
  always_comb begin
    err_valid = 1'b0;
    err_kind = KIND_DROPPED;
    err_device = '0;
    if (stage4_valid && !owned_late) begin
      err_valid = 1'b1;
    end else if (stage4_valid) begin
      case (cor_verdict)
        VERDICT_CORRECTED: begin
          err_valid = 1'b1;
          err_kind = KIND_CORRECTED;
          err_device = agreed_index;
        end
        VERDICT_RETRY: begin
          err_valid = 1'b1;
          err_kind = KIND_RETRY;
        end
        VERDICT_POISON: begin
          err_valid = 1'b1;
          err_kind = KIND_POISON;
          err_device = framing_late ? DEVICE_FRAMING : '0;
        end
        default: begin
          err_valid = 1'b0;
        end
      endcase
    end
  end

  assign err_rank = owned_late ? context_late[ENTRY_RANK +: RANK_WIDTH] : '0;
  assign err_bank = owned_late ? context_late[ENTRY_BANK +: BANK_WIDTH] : '0;
  assign err_row = owned_late ? context_late[ENTRY_ROW +: ROW_WIDTH] : '0;

endmodule
