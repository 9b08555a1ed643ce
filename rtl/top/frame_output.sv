// Frame output
module frame_output (
  input  logic        clk,
  input  logic        reset_n,

  // Last merge of the crossing and its validity
  input  logic [6:0]  active,
  input  logic        send,
  input  logic [31:0] head,
  output logic        shift,

  // East edge
  output logic [31:0] cand_data,
  output logic        cand_valid,
  output logic        cand_first
);

  logic       last;
  logic [2:0] words_left;
  logic       sending;

  // Start the frame in the cycle after the last merge, and hold its validity
  // because the next crossing's done pulse can update send during the frame.
  // Reset loads six words without sending, which clears the sorter's list.
  assign last = active[6] & ~active[5];
  assign shift = words_left != 3'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      words_left <= 3'd6;
      sending <= 1'b0;
      cand_valid <= 1'b0;
      cand_first <= 1'b0;
    end else begin
      if (last) begin
        words_left <= 3'd6;
        sending <= send;
      end else if (shift) begin
        words_left <= words_left - 3'd1;
      end
      cand_valid <= shift & sending;
      cand_first <= (words_left == 3'd6) & sending;
    end
  end

  // Keep the data zero outside a frame
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cand_data <= 32'd0;
    end else begin
      cand_data <= (shift && sending) ? head : 32'd0;
    end
  end

endmodule
