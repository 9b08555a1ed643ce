// Tower stream input
module stream_input #(
  parameter logic ODD = 1'b0
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic         run,

  // Stream pins
  input  logic [63:0]  tower_data,
  input  logic         tower_valid,
  input  logic         tower_first,

  // Slot selection
  input  logic [4:0]   counter_a,
  input  logic [4:0]   counter_b,
  input  logic [4:0]   offset,
  input  logic         select,

  // Marker as registered at the port, and the slot it opened two cycles later
  input  logic         marker_allowed,
  output logic         marker_now,
  output logic         opened,
  output logic [4:0]   slot,

  // Sticky error events
  output logic         error_words,
  output logic         error_skid,

  // Oldest complete row, zero unless popped
  input  logic         pop,
  output logic         head_valid,
  output logic [127:0] head_data,
  output logic [7:0]   head_address,

  // Oldest row's address for the feeder's read, and a read that keeps the rows after RUN falls
  input  logic         hold,
  output logic         held,
  output logic [7:0]   held_address
);

  // Four rows a stream hold every row that completes during a 12-cycle read under the
  // stream contract, at any phase of either stream
  localparam int DEPTH = 4;

  logic [63:0]  word;
  logic         word_valid;
  logic         word_first;
  logic         active;
  logic [3:0]   count;
  logic         take_marker;
  logic         reject_marker;
  logic         take_word;
  logic         extra_word;
  logic         early_marker;
  logic [3:0]   index;
  logic         take_low;
  logic         row_done;
  logic [63:0]  low_half;
  logic         marker_seen;
  logic [4:0]   counter;
  logic [5:0]   difference;
  logic [4:0]   slot_next;
  logic [3:0]   row;
  logic [7:0]   row_address;
  logic         low_clk;
  logic [2:0]   fill;
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic         push;
  logic [135:0] row_entry;
  logic [DEPTH-1:0][135:0] selected;
  logic [DEPTH-1:0][6:0] stored_address;
  logic [135:0] head;

  // Register the pins
  always_ff @(posedge clk) begin
    word <= tower_data;
    word_valid <= tower_valid;
    word_first <= tower_first;
  end

  assign marker_now = word_valid & word_first;

  // Classify the word
  assign take_marker = run & marker_now & marker_allowed;
  assign reject_marker = run & marker_now & ~marker_allowed;
  assign take_word = run & word_valid & ~word_first & active & (count != 4'd12);
  assign extra_word = run & word_valid & ~word_first & active & (count == 4'd12);
  assign early_marker = (take_marker | reject_marker) & active & (count != 4'd12);
  assign index = take_marker ? 4'd0 : count;
  assign take_low = (take_marker | take_word) & ~index[0];
  assign row_done = take_word & index[0];

  // Count the words of the crossing. A rejected marker ends the crossing, so
  // that the words after it count as words beyond the twelfth.
  always_ff @(posedge clk) begin
    if (!reset_n || !run) begin
      active <= 1'b0;
      count <= 4'd0;
    end else if (take_marker) begin
      active <= 1'b1;
      count <= 4'd1;
    end else if (reject_marker) begin
      count <= 4'd12;
    end else if (take_word) begin
      count <= count + 4'd1;
    end
  end

  // Hold the low half of the row
  clock_gate u_low_gate (
    .clk       (clk),
    .enable    (take_low),
    .test_mode (test_mode),
    .gated_clk (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_half <= word;
  end

  // Compute the slot from the counter as it stood in the marker's cycle
  assign counter = select ? counter_b : counter_a;
  assign difference = {1'b0, counter} - {1'b0, offset};
  assign slot_next = difference[5] ? difference[4:0] + 5'd21 : difference[4:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      marker_seen <= 1'b0;
      opened <= 1'b0;
    end else begin
      marker_seen <= take_marker;
      opened <= marker_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (marker_seen) begin
      slot <= slot_next;
    end
  end

  // Report stream errors
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_words <= 1'b0;
      error_skid <= 1'b0;
    end else begin
      error_words <= early_marker | extra_word;
      error_skid <= row_done & (fill == 3'(DEPTH)) & ~pop;
    end
  end

  // Address the row in its slot
  assign row = {index[3:1], ODD};
  assign row_address = {slot, 3'b000} + {1'b0, slot, 2'b00} + {4'b0000, row};

  // Queue complete rows. Each entry has its own clock gate, so it needs no hold multiplexer.
  assign push = row_done & ((fill != 3'(DEPTH)) | pop);
  assign row_entry = {row_address, word, low_half};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [134:0] stored;
    logic [135:0] entry;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push & (write_pointer == 2'(i))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    // The lowest address bit of a row is the stream's parity, a constant, so it is not
    // stored. As a register it had no partner in the netlist, where synthesis removes it.
    always_ff @(posedge entry_clk) begin
      stored <= {row_entry[135:129], row_entry[127:0]};
    end
    assign entry = {stored[134:128], ODD, stored[127:0]};
    assign stored_address[i] = stored[134:128];

    // Pass the oldest row only when it is written, so that the feeder can OR both streams
    assign selected[i] = (pop && read_pointer == 2'(i)) ? entry : 136'd0;
  end

  // Empty the queue when RUN falls, but only once a read that may take a row from it is over
  always_ff @(posedge clk) begin
    if (!reset_n || (!run && !hold)) begin
      fill <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else begin
      fill <= fill + {2'b00, push} - {2'b00, pop};
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  always_comb begin
    head = 136'd0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | selected[i];
    end
  end

  assign head_valid = run & (fill != 3'd0);
  assign head_data = head[127:0];
  assign head_address = head[135:128];

  assign held = fill != 3'd0;
  assign held_address = {stored_address[read_pointer], ODD};

endmodule
