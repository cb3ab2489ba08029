// Register port

module tfe_reg_port (
  // Register clock half
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic reg_req,
  input  logic reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // Core clock half
  input  logic core_clk,
  input  logic core_rst_n,
  output logic access_request,
  output logic access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic access_done,
  input  logic [31:0] access_read_data,

  // Reset ports before their synchronizers
  input  logic core_rst_n_raw,
  input  logic reg_rst_n_raw
);

  typedef enum logic [1:0] {
    REG_IDLE,
    REG_REQUEST,
    REG_ACKNOWLEDGE,
    REG_RELEASE
  } reg_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ACKNOWLEDGE
  } core_state_t;

  reg_state_t reg_state;
  logic request_level;
  logic acknowledge_seen;
  logic core_running;
  logic request_taken;
  logic request_withdrawn;
  logic answer;
  logic held_write;
  logic [15:0] held_address;
  logic [31:0] held_write_data;

  core_state_t core_state;
  logic acknowledge_level;
  logic request_seen;
  logic register_running;
  logic access_taken;
  logic orphan;
  logic [31:0] held_read_data;

  // Register clock half

  // See the core reset and the acknowledge on reg_clk
  tfe_sync u_core_reset_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(core_rst_n_raw),
    .q(core_running)
  );

  tfe_sync u_acknowledge_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(acknowledge_level),
    .q(acknowledge_seen)
  );

  assign request_taken = reg_state == REG_IDLE && reg_req && !acknowledge_seen && core_running;

  // A transfer is answered only while its request is still high and has not
  // fallen since it was taken; one withdrawn before its acknowledge is
  // finished through REG_RELEASE without reg_ack and without read data
  assign answer = acknowledge_seen && reg_req && !request_withdrawn;

  // Run the four-phase handshake with the master
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_state <= REG_IDLE;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      request_withdrawn <= 1'b0;
    end else if (!core_running) begin
      reg_state <= REG_RELEASE;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      request_withdrawn <= 1'b0;
    end else begin
      request_withdrawn <= reg_state == REG_REQUEST && !acknowledge_seen && (request_withdrawn || !reg_req);
      unique case (reg_state)
        REG_IDLE: begin
          if (request_taken) begin
            request_level <= 1'b1;
            reg_state <= REG_REQUEST;
          end
        end
        REG_REQUEST: begin
          if (answer) begin
            reg_ack <= 1'b1;
            reg_state <= REG_ACKNOWLEDGE;
          end else if (acknowledge_seen) begin
            request_level <= 1'b0;
            reg_state <= REG_RELEASE;
          end
        end
        REG_ACKNOWLEDGE: begin
          if (!reg_req) begin
            request_level <= 1'b0;
            reg_state <= REG_RELEASE;
          end
        end
        REG_RELEASE: begin
          if (!acknowledge_seen) begin
            reg_ack <= 1'b0;
            reg_state <= REG_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the request while it crosses
  always_ff @(posedge reg_clk) begin
    if (request_taken) begin
      held_write <= reg_we;
      held_address <= reg_addr;
      held_write_data <= reg_wdata;
    end
  end

  // Copy the read data when the acknowledge arrives
  always_ff @(posedge reg_clk) begin
    if (reg_state == REG_REQUEST && answer) begin
      reg_rdata <= held_read_data;
    end
  end

  // Core clock half

  // See the request and the register reset on core_clk
  tfe_sync u_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(request_level),
    .q(request_seen)
  );

  tfe_sync u_reg_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(reg_rst_n_raw),
    .q(register_running)
  );

  assign access_taken = core_state == CORE_IDLE && request_seen && register_running;
  assign access_request = core_state == CORE_ACCESS;

  // An access that was under way when the register reset came is finished without an
  // acknowledge, because the request seen after that reset belongs to a new transfer.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      acknowledge_level <= 1'b0;
      orphan <= 1'b0;
    end else begin
      unique case (core_state)
        CORE_IDLE: begin
          orphan <= 1'b0;
          if (access_taken) begin
            core_state <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          if (!register_running) begin
            orphan <= 1'b1;
          end
          if (access_done) begin
            if (orphan || !register_running) begin
              core_state <= CORE_IDLE;
            end else begin
              acknowledge_level <= 1'b1;
              core_state <= CORE_ACKNOWLEDGE;
            end
          end
        end
        CORE_ACKNOWLEDGE: begin
          if (!request_seen || !register_running) begin
            acknowledge_level <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // Copy the held request into the core domain
  always_ff @(posedge core_clk) begin
    if (access_taken) begin
      access_write <= held_write;
      access_address <= held_address;
      access_write_data <= held_write_data;
    end
  end

  // Hold the read data while it crosses
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_ACCESS && access_done) begin
      held_read_data <= access_read_data;
    end
  end

endmodule
