// Calibration window and table access
module calibration_control (
  input  logic       clk,
  input  logic       reset_n,

  // Done pulse of the east tile, when the collector loads
  input  logic       done,

  // Lane and sorter timing
  output logic [6:0] active,
  output logic [2:0] tile,

  // Table access from the bridge, held until table_done
  input  logic       table_request,
  output logic       table_access,
  output logic       table_done
);

  logic [3:0] pair;
  logic [3:0] lane_pair;
  logic       served;

  // Open the 16-cycle read window when the collector loads
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 7'd0;
      pair <= 4'd0;
    end else begin
      if (done) begin
        active[0] <= 1'b1;
        pair <= 4'd0;
      end else if (active[0]) begin
        if (pair == 4'd15) begin
          active[0] <= 1'b0;
        end
        pair <= pair + 4'd1;
      end
      active[6:1] <= active[5:0];
    end
  end

  // Count the pairs leaving the lanes to name their tile, from tile 7 down to tile 0
  always_ff @(posedge clk) begin
    if (!reset_n || !active[4]) begin
      lane_pair <= 4'd0;
    end else begin
      lane_pair <= lane_pair + 4'd1;
    end
  end

  assign tile = ~lane_pair[3:1];

  // Serve a table access in a cycle outside the window and the reset, once
  assign table_access = table_request & reset_n & ~active[0] & ~served;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      served <= 1'b0;
      table_done <= 1'b0;
    end else begin
      table_done <= table_access;
      if (table_access) begin
        served <= 1'b1;
      end else if (!table_request) begin
        served <= 1'b0;
      end
    end
  end

endmodule
