// APB registers
module ctu_apb
  import ctu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  // address bits 1 and 0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // core reset as seen on this clock
  input  logic        core_alive,

  // request to the core, fields held while request is high
  output logic        request,
  output logic [1:0]  request_kind,
  output logic        request_write,
  output logic [7:0]  request_entry,
  output logic        request_upper,
  output logic [63:0] request_data,
  output logic        request_mode,
  output logic        request_bank,
  input  logic        acknowledge,
  input  logic [31:0] response_data
);

  localparam logic [23:0] ID_CODE = 24'h5CC7A0;
  localparam logic [1:0] KIND_COMMIT = 2'd0;
  localparam logic [1:0] KIND_STATUS = 2'd1;
  localparam logic [1:0] KIND_SCHEMA = 2'd2;

  // staged configuration and the lower-half holding register
  logic        config_mode;
  logic        config_bank;
  logic [31:0] holding;

  // address decode in the setup phase
  logic setup;
  logic is_id;
  logic is_config;
  logic is_commit;
  logic is_status;
  logic is_schema;
  logic lower_write;
  logic core_access;

  assign is_id = paddr[11:2] == 10'h000;
  assign is_config = paddr[11:2] == 10'h001;
  assign is_commit = paddr[11:2] == 10'h002;
  assign is_status = paddr[11:2] == 10'h003;
  assign is_schema = paddr[11];
  assign lower_write = is_schema && !paddr[2] && pwrite;
  assign core_access = is_commit || is_status || (is_schema && !lower_write);

  // acknowledge crossing, armed once it is seen low after reset
  logic       acknowledge_sync;
  logic [1:0] settle;
  logic       armed;

  ctu_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_WAIT,
    ACCESS_REQUEST,
    ACCESS_DONE
  } access_state_t;

  access_state_t state;
  logic          config_write;
  logic          holding_write;

  // An access whose setup phase fell inside the reset release is taken from its
  // access phase, with one wait state.
  assign setup = psel && state == ACCESS_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ACCESS_IDLE;
      settle <= '0;
      armed <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      request <= 1'b0;
      request_kind <= '0;
      request_write <= 1'b0;
      request_entry <= '0;
      request_upper <= 1'b0;
      request_data <= '0;
      request_mode <= 1'b0;
      request_bank <= 1'b0;
      config_write <= 1'b0;
      holding_write <= 1'b0;
      config_mode <= 1'b0;
      config_bank <= 1'b0;
      holding <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (settle[1] && !acknowledge_sync) begin
        armed <= 1'b1;
      end
      case (state)
        ACCESS_IDLE: begin
          if (setup) begin
            prdata <= '0;
            pslverr <= 1'b0;
            config_write <= 1'b0;
            holding_write <= 1'b0;
            if (core_access && core_alive) begin
              request_kind <= is_schema ? KIND_SCHEMA : (is_status ? KIND_STATUS : KIND_COMMIT);
              request_write <= pwrite;
              request_entry <= paddr[10:3];
              request_upper <= paddr[2];
              request_data <= is_schema ? {pwdata, holding} : {32'd0, pwdata};
              request_mode <= config_mode;
              request_bank <= config_bank;
              state <= ACCESS_WAIT;
            end else begin
              pready <= 1'b1;
              state <= ACCESS_DONE;
              if (is_id) begin
                prdata <= {ID_CODE, 4'd0, 4'(LANES)};
              end else if (is_config) begin
                prdata <= {30'd0, config_bank, config_mode};
                config_write <= pwrite;
              end else if (lower_write && core_alive) begin
                holding_write <= 1'b1;
              end else begin
                pslverr <= 1'b1;
              end
            end
          end
        end
        ACCESS_WAIT: begin
          if (!core_alive) begin
            pslverr <= 1'b1;
            pready <= 1'b1;
            state <= ACCESS_DONE;
          end else if (armed && !acknowledge_sync) begin
            request <= 1'b1;
            state <= ACCESS_REQUEST;
          end
        end
        ACCESS_REQUEST: begin
          if (!core_alive) begin
            request <= 1'b0;
            pslverr <= 1'b1;
            pready <= 1'b1;
            state <= ACCESS_DONE;
          end else if (acknowledge_sync) begin
            request <= 1'b0;
            prdata <= pwrite ? 32'd0 : response_data;
            pready <= 1'b1;
            state <= ACCESS_DONE;
          end
        end
        default: begin
          if (psel && penable) begin
            pready <= 1'b0;
            state <= ACCESS_IDLE;
            if (config_write) begin
              config_mode <= pwdata[0];
              config_bank <= pwdata[1];
            end
            if (holding_write) begin
              holding <= pwdata;
            end
          end
        end
      endcase
    end
  end

endmodule
