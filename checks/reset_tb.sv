// Reset X check bench
`timescale 1ns/1ps

module reset_tb;

  localparam int RESET_CYCLES = 12;
  localparam int CHECK_CYCLES = 400;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  int   unknown = 0;
  int   checked = 0;

  always #0.4705 clk = ~clk;
  always #5 apb_pclk = ~apb_pclk;

  // Count and report an output that is X or Z
  task automatic check(input string name, input logic [127:0] value);
    checked++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) begin
        $display("X: %s = %0h at %0t ps", name, value, $time);
      end
    end
  endtask

`ifdef TILE

  logic [3:0]   cand_valid;
  logic         cand_done;

  tau_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .row_data       (128'd0),
    .row_valid      (1'b0),
    .row_first      (1'b0),
    .cfg_iso_k0     (8'd0),
    .cfg_iso_k1     (8'd0),
    .cand_valid     (cand_valid),
    .cand_data      (),
    .cand_done      (cand_done),
    .west_tower_out (),
    .west_claim_out (),
    .west_tower_in  (32'd0),
    .west_claim_in  (22'd0),
    .east_tower_out (),
    .east_claim_out (),
    .east_tower_in  (32'd0),
    .east_claim_in  (22'd0),
    .wrap_west_in   (54'd0),
    .wrap_west_out  (),
    .wrap_east_in   (54'd0),
    .wrap_east_out  (),
    .scan_in        (8'd0),
    .scan_out       (),
    .scan_en        (1'b0),
    .test_mode      (1'b0)
  );

  // Check the tile's control outputs on every falling clock edge. scan_out is left out, because
  // in functional mode it shows the last register of each chain, which may hold unreset data.
  always @(negedge clk) begin
    if (rst_n) begin
      check("cand_valid", cand_valid);
      check("cand_done", cand_done);
    end
  end

`else

  logic [31:0] cand_data;
  logic        cand_valid;
  logic        cand_first;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  bisque_tf dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .tower_data  (1024'd0),
    .tower_valid (16'd0),
    .tower_first (16'd0),
    .cand_data   (cand_data),
    .cand_valid  (cand_valid),
    .cand_first  (cand_first),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_paddr   (12'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_in     (84'd0),
    .scan_out    (),
    .scan_en     (1'b0),
    .test_mode   (1'b0)
  );

  // Check the frame and each tile's candidates on every falling core edge, scan_out aside as in
  // the tile
  always @(negedge clk) begin
    if (rst_n) begin
      check("cand_valid", cand_valid);
      check("cand_first", cand_first);
      check("cand_data", cand_data);
      check("u_tile_0.cand_valid", {dut.u_tile_0.cand_valid, dut.u_tile_0.cand_done});
      check("u_tile_1.cand_valid", {dut.u_tile_1.cand_valid, dut.u_tile_1.cand_done});
      check("u_tile_2.cand_valid", {dut.u_tile_2.cand_valid, dut.u_tile_2.cand_done});
      check("u_tile_3.cand_valid", {dut.u_tile_3.cand_valid, dut.u_tile_3.cand_done});
      check("u_tile_4.cand_valid", {dut.u_tile_4.cand_valid, dut.u_tile_4.cand_done});
      check("u_tile_5.cand_valid", {dut.u_tile_5.cand_valid, dut.u_tile_5.cand_done});
      check("u_tile_6.cand_valid", {dut.u_tile_6.cand_valid, dut.u_tile_6.cand_done});
      check("u_tile_7.cand_valid", {dut.u_tile_7.cand_valid, dut.u_tile_7.cand_done});
    end
  end

  // Check the APB outputs on every falling APB edge
  always @(negedge apb_pclk) begin
    if (apb_presetn) begin
      check("apb_pready", apb_pready);
      check("apb_pslverr", apb_pslverr);
      check("apb_prdata", apb_prdata);
    end
  end

`endif

  // Hold both resets with the clocks running, release them apart from the edges, then watch
  initial begin
    $display("resets asserted for %0d APB cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge apb_pclk);
    #1.3 rst_n = 1'b1;
    #2.1 apb_presetn = 1'b1;
    $display("resets released at %0t ps", $time);
    repeat (CHECK_CYCLES / 2) @(posedge clk);
    $display("%0d core cycles after release", CHECK_CYCLES / 2);
    repeat (CHECK_CYCLES / 2) @(posedge clk);
    $display("RESULT checked %0d values, %0d unknown", checked, unknown);
    $finish;
  end

endmodule
