// Core clock half of the APB bridge
module apb_core (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        core_reset_n,

  // Handshake with the APB half
  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,

  // Held access
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_data,

  // Register file
  output logic        register_access,
  input  logic [31:0] register_data,
  input  logic        register_error,

  // Tables
  output logic        table_request,
  input  logic        table_done,
  input  logic [31:0] table_data
);

  typedef enum logic [2:0] {
    REST,
    IDLE,
    ISSUE,
    REGISTER,
    TABLE,
    ANSWER
  } state_t;

  state_t state;
  logic   request_synced;

  sync_bit u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  assign register_access = (state == ISSUE) & ~access_address[9];
  assign table_request = (state == TABLE);

  // Serve one request at a time, and after a reset wait for the request to fall first
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= REST;
      acknowledge <= 1'b0;
      response_error <= 1'b0;
    end else begin
      case (state)
        REST: begin
          if (!request_synced) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request_synced) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (!core_reset_n) begin
            response_error <= 1'b1;
            acknowledge <= 1'b1;
            state <= ANSWER;
          end else if (access_address[9]) begin
            state <= TABLE;
          end else begin
            state <= REGISTER;
          end
        end
        REGISTER: begin
          response_error <= register_error | ~core_reset_n;
          acknowledge <= 1'b1;
          state <= ANSWER;
        end
        TABLE: begin
          // End a table access done before the core reset without an error, because its write is kept
          if (table_done) begin
            response_error <= 1'b0;
            acknowledge <= 1'b1;
            state <= ANSWER;
          end else if (!core_reset_n) begin
            response_error <= 1'b1;
            acknowledge <= 1'b1;
            state <= ANSWER;
          end
        end
        default: begin
          if (!request_synced) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Capture the request when it is first seen
  always_ff @(posedge clk) begin
    if (state == IDLE && request_synced) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  // Capture the answer, taking table data only in the cycle after the table read
  always_ff @(posedge clk) begin
    if (state == ISSUE && !core_reset_n) begin
      response_data <= 32'd0;
    end else if (state == REGISTER) begin
      response_data <= register_data;
    end else if (state == TABLE && table_done) begin
      response_data <= access_write ? 32'd0 : table_data;
    end
  end

endmodule
