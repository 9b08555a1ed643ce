// Read scheduler
module read_scheduler (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        run,

  // Configuration
  input  logic [4:0]  delay,
  input  logic [4:0]  phase,
  input  logic [15:0] select,

  // Stream-0 marker as registered at the port, and whether it may start a crossing
  input  logic        marker0,
  output logic        marker0_allowed,

  // Slot counters
  output logic [4:0]  counter_a,
  output logic [4:0]  counter_b,

  // Slots opened by the streams, two cycles after their markers
  input  logic [15:0] opened,
  input  logic [79:0] slots,

  // Read command to the feeders
  output logic        read_valid,
  output logic        read_first,
  output logic [7:0]  read_address,

  // Status
  output logic        error_timer,
  output logic [15:0] error_marker,
  output logic [79:0] phase_value,
  output logic [15:0] phase_seen,

  // Frame validity, taken by the crossing when the tiles are done
  input  logic        frame_pop,
  output logic        frame_send
);

  localparam int SLOTS = 21;
  localparam int STREAMS = 16;
  localparam int QUEUE = 3;

  logic        run_local;
  logic        started;
  logic        by_timer;
  logic [4:0]  timer;
  logic [4:0]  starts;
  logic        distance_ok;
  logic        start_marker;
  logic        start_timer;
  logic        start;
  logic        step_b;
  logic [4:0]  phase_now;
  logic [4:0]  counter_next;
  logic [5:0]  slot_difference;
  logic [4:0]  next_slot;
  logic [7:0]  next_base;
  logic        reads_enabled;
  logic [4:0]  since_first;
  logic        spacing_ok;
  logic        read_go;
  logic [4:0]  countdown;
  logic [3:0]  rows_left;
  logic        issue_first;
  logic [7:0]  pending_base;
  logic [4:0]  pending_slot;
  logic [4:0]  issue_slot;
  logic [4:0]  begin_delay;
  logic        begin_now;
  logic [3:0]  step_a_delay;
  logic [3:0]  step_b_delay;
  logic [2:0][4:0] phase_delay;
  logic [3:0]  run_delay;
  logic        run_rise;
  logic        near_a;
  logic        near_b;
  logic [15:0] opened_now;
  logic [STREAMS-1:0][4:0] opened_slot;
  logic [SLOTS-1:0][15:0] slot_set;
  logic [SLOTS-1:0][15:0] slot_bits;
  logic        all_set;
  logic [QUEUE-1:0] queue;
  logic [2:0]  queue_fill;
  logic        push;
  logic        pop;
  logic [2:0]  queue_tail;

  // Copy the run bit with the same timing as the feeders
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run_local <= 1'b0;
    end else begin
      run_local <= run;
    end
  end

  // Find crossing starts
  assign distance_ok = ~started | (timer == 5'd26) | (timer == 5'd27) | ((timer == 5'd25) & by_timer);
  assign start_marker = run_local & marker0 & distance_ok;
  assign marker0_allowed = distance_ok;
  assign start_timer = run_local & started & (timer == 5'd27) & ~marker0;
  assign start = start_marker | start_timer;
  assign step_b = run_local & started & (timer == 5'd13);
  assign phase_now = start ? 5'd0 : timer;
  assign counter_next = (counter_a == 5'd20) ? 5'd0 : counter_a + 5'd1;

  always_ff @(posedge clk) begin
    if (!reset_n || !run_local) begin
      started <= 1'b0;
      by_timer <= 1'b0;
      timer <= 5'd0;
      starts <= 5'd0;
      counter_a <= 5'd20;
      counter_b <= 5'd20;
    end else begin
      if (start) begin
        started <= 1'b1;
        by_timer <= start_timer;
        timer <= 5'd1;
        counter_a <= counter_next;
        if (starts != 5'd31) begin
          starts <= starts + 5'd1;
        end
      end else if (started) begin
        timer <= timer + 5'd1;
      end
      if (step_b) begin
        counter_b <= counter_a;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_timer <= 1'b0;
    end else begin
      error_timer <= run_local & (start_timer | (marker0 & ~distance_ok));
    end
  end

  // Prepare the slot that the next start reads
  assign slot_difference = {1'b0, counter_next} - {1'b0, delay};

  always_ff @(posedge clk) begin
    next_slot <= slot_difference[5] ? slot_difference[4:0] + 5'd21 : slot_difference[4:0];
    next_base <= {next_slot, 3'b000} + {1'b0, next_slot, 2'b00};
  end

  // Decide whether the start reads. A read that would begin fewer than 25 cycles
  // after the previous one is skipped, which can only happen when PHASE changes
  // during a run, so that the tiles always see row_first at least 25 cycles apart.
  assign reads_enabled = starts >= delay;
  assign spacing_ok = ({1'b0, since_first} + {1'b0, phase}) >= 6'd24;
  assign read_go = start & reads_enabled & spacing_ok;

  // Issue row 0 after P cycles, then rows 1 to 11. Row 0 is issued only while the
  // run bit itself is set. The feeders stop writing one cycle after it falls and
  // row 0 reaches the buffers two cycles after it is issued, so every write ahead
  // of an issued read is made and no read begins after the writes stop.
  assign issue_first = run & ((read_go & (phase == 5'd0)) | (countdown == 5'd1));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      countdown <= 5'd0;
      rows_left <= 4'd0;
      read_valid <= 1'b0;
      read_first <= 1'b0;
      since_first <= 5'd31;
    end else begin
      if (read_go && phase != 5'd0) begin
        countdown <= phase;
      end else if (countdown != 5'd0) begin
        countdown <= countdown - 5'd1;
      end
      if (issue_first) begin
        read_valid <= 1'b1;
        read_first <= 1'b1;
        rows_left <= 4'd11;
      end else if (rows_left != 4'd0) begin
        read_valid <= 1'b1;
        read_first <= 1'b0;
        rows_left <= rows_left - 4'd1;
      end else begin
        read_valid <= 1'b0;
        read_first <= 1'b0;
      end
      if (issue_first) begin
        since_first <= 5'd0;
      end else if (since_first != 5'd31) begin
        since_first <= since_first + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      pending_base <= next_base;
      pending_slot <= next_slot;
    end
    if (issue_first) begin
      read_address <= (countdown == 5'd1) ? pending_base : next_base;
      issue_slot <= (countdown == 5'd1) ? pending_slot : next_slot;
    end else if (rows_left != 4'd0) begin
      read_address <= read_address + 8'd1;
    end
  end

  // Align the events with the slots opened by markers of the same port edge.
  // Opened slots arrive three cycles after the port register, and row 0 is
  // sampled by the buffers two cycles after read_first, so read_first waits five.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      begin_delay <= 5'd0;
      step_a_delay <= 4'd0;
      step_b_delay <= 4'd0;
      run_delay <= 4'd0;
      opened_now <= 16'd0;
    end else begin
      begin_delay <= {begin_delay[3:0], read_first};
      step_a_delay <= {step_a_delay[2:0], start};
      step_b_delay <= {step_b_delay[2:0], step_b};
      run_delay <= {run_delay[2:0], run_local};
      opened_now <= opened;
    end
  end

  always_ff @(posedge clk) begin
    phase_delay[0] <= phase_now;
    phase_delay[1] <= phase_delay[0];
    phase_delay[2] <= phase_delay[1];
    for (int s = 0; s < STREAMS; s++) begin
      opened_slot[s] <= slots[5*s +: 5];
    end
  end

  // Begin the read at the edge that samples row 0, so that markers of that edge are lost
  assign begin_now = begin_delay[4];
  assign run_rise = run_delay[2] & ~run_delay[3];

  // Flag markers in the cycle before, of or after their counter's step
  assign near_a = step_a_delay[1] | step_a_delay[2] | step_a_delay[3];
  assign near_b = step_b_delay[1] | step_b_delay[2] | step_b_delay[3];

  // Check stream 0 only on counter B, because its markers make the steps of counter A
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_marker <= 16'd0;
    end else begin
      error_marker[0] <= opened_now[0] & select[0] & near_b;
      for (int s = 1; s < STREAMS; s++) begin
        error_marker[s] <= opened_now[s] & (select[s] ? near_b : near_a);
      end
    end
  end

  // Record where each stream's markers fall
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (!reset_n) begin
        phase_value[5*s +: 5] <= 5'd0;
        phase_seen[s] <= 1'b0;
      end else if (opened_now[s]) begin
        phase_value[5*s +: 5] <= phase_delay[2];
        phase_seen[s] <= 1'b1;
      end else if (run_rise) begin
        phase_seen[s] <= 1'b0;
      end
    end
  end

  // Keep one validity bit for each slot and stream
  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    for (genvar s = 0; s < STREAMS; s++) begin : g_stream
      assign slot_set[j][s] = opened_now[s] & (opened_slot[s] == 5'(j));
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        slot_bits[j] <= 16'd0;
      end else if (begin_now && issue_slot == 5'(j)) begin
        slot_bits[j] <= 16'd0;
      end else begin
        slot_bits[j] <= slot_set[j] | (slot_bits[j] & ~{16{run_rise}});
      end
    end
  end

  always_comb begin
    all_set = 1'b0;
    for (int j = 0; j < SLOTS; j++) begin
      if (issue_slot == 5'(j) && slot_bits[j] == 16'hFFFF) begin
        all_set = 1'b1;
      end
    end
  end

  // Queue the frame validity of each read until its tiles finish
  assign push = begin_now & ((queue_fill != 3'(QUEUE)) | frame_pop);
  assign pop = frame_pop & (queue_fill != 3'd0);
  assign queue_tail = queue_fill - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue <= '0;
      queue_fill <= 3'd0;
      frame_send <= 1'b0;
    end else begin
      for (int i = 0; i < QUEUE; i++) begin
        if (push && queue_tail == 3'(i)) begin
          queue[i] <= all_set;
        end else if (pop && i < QUEUE - 1) begin
          queue[i] <= queue[(i + 1) % QUEUE];
        end
      end
      queue_fill <= queue_tail + {2'b00, push};
      if (frame_pop) begin
        frame_send <= pop & queue[0];
      end
    end
  end

endmodule
