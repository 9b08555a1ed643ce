// Feeder of one tile
module feeder (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic         run,

  // Streams 2t (even rows) and 2t+1 (odd rows)
  input  logic [127:0] tower_data,
  input  logic [1:0]   tower_valid,
  input  logic [1:0]   tower_first,

  // Slot selection
  input  logic [4:0]   counter_a,
  input  logic [4:0]   counter_b,
  input  logic [9:0]   offset,
  input  logic [1:0]   select,

  // Read command from the scheduler, two edges before the buffer samples it
  input  logic         read_valid,
  input  logic         read_first,
  input  logic [7:0]   read_address,

  // Even stream's marker as registered at the port, and the opened slots
  input  logic         marker_allowed,
  output logic         marker_now,
  output logic [1:0]   opened,
  output logic [9:0]   slot,

  // Sticky error events
  output logic [1:0]   error_words,
  output logic         error_skid,

  // Row bus
  output logic [127:0] row_data,
  output logic         row_valid,
  output logic         row_first
);

  logic         run_local;
  logic [1:0]   skid_error;
  logic         even_valid;
  logic [127:0] even_data;
  logic [7:0]   even_address;
  logic         odd_valid;
  logic [127:0] odd_data;
  logic [7:0]   odd_address;
  logic         pop_even;
  logic         pop_odd;
  logic         write_free;
  logic         write_even;
  logic         write_odd;
  logic         even_held;
  logic [7:0]   even_held_address;
  logic         odd_held;
  logic [7:0]   odd_held_address;
  logic         holding;
  logic         forward_even;
  logic         forward_odd;
  logic         forwarding;
  logic         last_odd;
  logic         reading;
  logic         reading_first;
  logic [7:0]   reading_address;
  logic         chip_enable;
  logic         write_enable;
  logic [7:0]   address;
  logic [127:0] write_data;
  logic [127:0] read_data;
  logic         sampled;
  logic         sampled_first;
  logic         read_clk;
  logic [127:0] read_row;
  logic         read_row_valid;
  logic         read_row_first;

  // Copy the run bit next to the streams
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run_local <= 1'b0;
    end else begin
      run_local <= run;
    end
  end

  stream_input #(.ODD(1'b0)) u_even (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .run          (run_local),
    .tower_data   (tower_data[63:0]),
    .tower_valid  (tower_valid[0]),
    .tower_first  (tower_first[0]),
    .counter_a    (counter_a),
    .counter_b    (counter_b),
    .offset       (offset[4:0]),
    .select       (select[0]),
    .marker_allowed (marker_allowed),
    .marker_now   (marker_now),
    .opened       (opened[0]),
    .slot         (slot[4:0]),
    .error_words  (error_words[0]),
    .error_skid   (skid_error[0]),
    .pop          (pop_even),
    .head_valid   (even_valid),
    .head_data    (even_data),
    .head_address (even_address),
    .hold         (holding),
    .held         (even_held),
    .held_address (even_held_address)
  );

  stream_input #(.ODD(1'b1)) u_odd (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .run          (run_local),
    .tower_data   (tower_data[127:64]),
    .tower_valid  (tower_valid[1]),
    .tower_first  (tower_first[1]),
    .counter_a    (counter_a),
    .counter_b    (counter_b),
    .offset       (offset[9:5]),
    .select       (select[1]),
    .marker_allowed (1'b1),
    .marker_now   (),
    .opened       (opened[1]),
    .slot         (slot[9:5]),
    .error_words  (error_words[1]),
    .error_skid   (skid_error[1]),
    .pop          (pop_odd),
    .head_valid   (odd_valid),
    .head_data    (odd_data),
    .head_address (odd_address),
    .hold         (holding),
    .held         (odd_held),
    .held_address (odd_held_address)
  );

  assign error_skid = |skid_error;

  // Register the read command next to the buffer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reading <= 1'b0;
      reading_first <= 1'b0;
    end else begin
      reading <= read_valid;
      reading_first <= read_first;
    end
  end

  always_ff @(posedge clk) begin
    reading_address <= read_address;
  end

  // Flag a row that still waits in its skid when the read reaches its address.
  // At PHASE 0 the read can take the buffer before the second of two rows that
  // complete at the crossing start is written, so that row is passed to the read
  // register from the skid in the next cycle and not written at all.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      forward_even <= 1'b0;
      forward_odd <= 1'b0;
    end else begin
      forward_even <= reading & even_held & (even_held_address == reading_address);
      forward_odd <= reading & odd_held & (odd_held_address == reading_address);
    end
  end

  assign forwarding = forward_even | forward_odd;
  assign holding = reading | sampled;

  // Write one queued row in each cycle without a read or a forwarded row, alternating streams.
  // Once RUN has fallen the skids are kept only for the read in progress, so nothing is
  // written in the cycle after that read.
  assign write_free = ~reading & ~forwarding & (run | ~sampled);
  assign write_even = write_free & even_valid & (~odd_valid | last_odd);
  assign write_odd = write_free & odd_valid & (~even_valid | ~last_odd);
  assign pop_even = write_even | forward_even;
  assign pop_odd = write_odd | forward_odd;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_odd <= 1'b0;
    end else if (write_even) begin
      last_odd <= 1'b0;
    end else if (write_odd) begin
      last_odd <= 1'b1;
    end
  end

  // Drive the buffer
  assign chip_enable = reading | write_even | write_odd;
  assign write_enable = write_even | write_odd;
  assign address = reading ? reading_address : (odd_address | even_address);
  assign write_data = odd_data | even_data;

  align_buffer u_buffer (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // Capture the read data in the cycle after the read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sampled <= 1'b0;
      sampled_first <= 1'b0;
      read_row_valid <= 1'b0;
      read_row_first <= 1'b0;
    end else begin
      sampled <= reading;
      sampled_first <= reading & reading_first;
      read_row_valid <= sampled;
      read_row_first <= sampled_first;
    end
  end

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (sampled),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_row <= forwarding ? write_data : read_data;
  end

  // Register the row bus before its run to the tile
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_valid <= 1'b0;
      row_first <= 1'b0;
    end else begin
      row_valid <= read_row_valid;
      row_first <= read_row_first;
    end
  end

  always_ff @(posedge clk) begin
    row_data <= read_row;
  end

endmodule
