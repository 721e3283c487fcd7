// Core control and schema store
module ctu_control
  import ctu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // request from the APB domain, fields held while request is high
  input  logic                  request,
  input  logic [1:0]            request_kind,
  input  logic                  request_write,
  input  logic [7:0]            request_entry,
  input  logic                  request_upper,
  input  logic [63:0]           request_data,
  input  logic                  request_mode,
  input  logic                  request_bank,
  output logic                  acknowledge,
  output logic [31:0]           response_data,

  // active configuration
  output logic                  stream_enable,
  output logic                  stop_at_boundary,
  output logic                  flush,
  output logic                  active_mode,
  output logic [3:0]            has_fields,
  output logic [10:0]           slot_total [SLICES],
  output logic [5:0]            bitmap_beats,
  output logic [63:0]           nullable,
  output logic                  nullable_any,

  // slice configuration ports
  output logic                  cfg_enable,
  output logic [3:0]            cfg_load_valid,
  output logic [4:0]            cfg_load_address [SLICES],
  output logic [FIELD_BITS-1:0] cfg_load_data [SLICES],

  // drain and status
  input  logic                  input_empty,
  input  logic                  input_ready,
  input  logic                  output_idle,
  input  logic [3:0]            slice_idle,
  input  logic [3:0]            slice_error,
  input  logic                  framing_event,
  input  logic                  protocol_event
);

  localparam logic [1:0] KIND_COMMIT = 2'd0;
  localparam logic [1:0] KIND_STATUS = 2'd1;
  localparam logic [1:0] KIND_SCHEMA = 2'd2;

  // schema store port
  logic        store_enable;
  logic        store_write;
  logic [7:0]  store_address;
  logic [63:0] store_write_data;
  logic [63:0] store_read_data;

  ctu_schema_ram u_schema (
    .clk          (clk),
    .enable       (store_enable),
    .write_enable (store_write),
    .address      (store_address),
    .write_data   (store_write_data),
    .read_data    (store_read_data)
  );

  // commit sequence
  typedef enum logic [2:0] {
    COMMIT_IDLE,
    COMMIT_STOP,
    COMMIT_LOAD,
    COMMIT_TOTAL,
    COMMIT_FINISH
  } commit_state_t;

  commit_state_t commit_state;
  logic          commit_start;
  logic          commit_busy;
  logic          configured;
  logic          pending_mode;
  logic          pending_bank;
  logic          held_mode;
  logic          held_bank;
  logic          active_bank;
  logic [2:0]    drain_count;
  logic [3:0]    slice_idle_q;
  logic [3:0]    slice_error_q;
  logic          drained;
  logic          status_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_idle_q <= '0;
      slice_error_q <= '0;
    end else begin
      slice_idle_q <= slice_idle;
      slice_error_q <= slice_error;
    end
  end

  // Wait for the drain condition over several cycles, since block completions and
  // the slices' idle flags reach this point through registers.
  assign status_idle = input_empty && output_idle && &slice_idle_q;
  assign drained = status_idle && !input_ready;

  // loader, one entry per cycle: entry {bank, slice, word, slot}
  logic       load_issue;
  logic [7:0] load_index;
  logic       load_response;
  logic [6:0] load_entry;
  logic [3:0] nullable_byte;

  assign load_issue = commit_state == COMMIT_LOAD && !load_index[7];

  // entry fields as the slices take them
  logic [1:0]  entry_slice;
  logic [1:0]  entry_word;
  logic [3:0]  entry_width;
  logic        entry_header;
  logic        entry_valid;
  logic [14:0] entry_field;

  assign entry_slice = load_entry[6:5];
  assign entry_word = load_entry[4:3];
  assign entry_header = entry_slice == 2'd0 && entry_word == 2'd0;
  assign entry_width = 4'($countones(store_read_data[7:0]));
  assign entry_valid = store_read_data[ENTRY_VALID] && store_read_data[7:0] != 8'd0 && !entry_header;
  assign entry_field = {entry_valid, store_read_data[ENTRY_COLUMN_LSB +: 6], store_read_data[7:0]};

  logic [10:0] chunk_count [SLICES];
  logic [6:0]  nullable_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_state <= COMMIT_IDLE;
      commit_busy <= 1'b0;
      configured <= 1'b0;
      stream_enable <= 1'b0;
      cfg_enable <= 1'b0;
      flush <= 1'b0;
      active_mode <= 1'b0;
      active_bank <= 1'b0;
      pending_mode <= 1'b0;
      pending_bank <= 1'b0;
      drain_count <= '0;
      load_index <= '0;
      load_response <= 1'b0;
      load_entry <= '0;
      nullable_byte <= '0;
      nullable <= '0;
      nullable_count <= '0;
      nullable_any <= 1'b0;
      bitmap_beats <= '0;
      has_fields <= '0;
      for (int s = 0; s < SLICES; s++) begin
        chunk_count[s] <= '0;
        slot_total[s] <= '0;
      end
    end else begin
      load_response <= load_issue;
      load_entry <= load_index[6:0];
      case (commit_state)
        COMMIT_IDLE: begin
          if (commit_start) begin
            commit_busy <= 1'b1;
            pending_mode <= held_mode;
            pending_bank <= held_bank;
            drain_count <= '0;
            commit_state <= COMMIT_STOP;
          end
        end
        COMMIT_STOP: begin
          drain_count <= drained ? drain_count + 3'(drain_count != 3'd7) : 3'd0;
          if (drain_count == 3'd7) begin
            stream_enable <= 1'b0;
            cfg_enable <= 1'b0;
            flush <= 1'b1;
            load_index <= '0;
            nullable_byte <= '0;
            nullable_count <= '0;
            has_fields <= '0;
            for (int s = 0; s < SLICES; s++) begin
              chunk_count[s] <= '0;
            end
            commit_state <= COMMIT_LOAD;
          end
        end
        COMMIT_LOAD: begin
          load_index <= load_index + 8'(load_issue);
          if (load_response) begin
            if (load_entry == '0) begin
              nullable <= store_read_data;
            end
            if (entry_valid) begin
              has_fields[entry_slice] <= 1'b1;
              chunk_count[entry_slice] <= chunk_count[entry_slice] + {5'd0, entry_width, 2'b00};
            end
          end
          if (load_response && load_entry != '0 && !nullable_byte[3]) begin
            nullable_count <= nullable_count + 7'($countones(nullable[8*nullable_byte[2:0] +: 8]));
            nullable_byte <= nullable_byte + 4'd1;
          end
          if (load_index[7] && !load_response) begin
            commit_state <= COMMIT_TOTAL;
          end
        end
        COMMIT_TOTAL: begin
          nullable_any <= nullable_count != '0;
          bitmap_beats <= 6'((nullable_count + 7'd1) >> 1);
          commit_state <= COMMIT_FINISH;
        end
        default: begin
          slot_total[0] <= chunk_count[0] + 11'(bitmap_beats);
          for (int s = 1; s < SLICES; s++) begin
            slot_total[s] <= chunk_count[s];
          end
          active_mode <= pending_mode;
          active_bank <= pending_bank;
          cfg_enable <= 1'b1;
          stream_enable <= 1'b1;
          flush <= 1'b0;
          commit_busy <= 1'b0;
          configured <= 1'b1;
          commit_state <= COMMIT_IDLE;
        end
      endcase
    end
  end

  assign stop_at_boundary = commit_state == COMMIT_STOP;

  // field table writes, registered per slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_load_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        cfg_load_valid[s] <= load_response && entry_slice == 2'(s);
      end
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_load
    always_ff @(posedge clk) begin
      if (load_response && entry_slice == 2'(s)) begin
        cfg_load_address[s] <= load_entry[4:0];
        cfg_load_data[s] <= entry_field;
      end
    end
  end

  // request crossing: sample request, then wait for it low after reset
  logic request_sync;
  logic [1:0] settle;
  logic       armed;

  ctu_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  typedef enum logic [1:0] {
    SERVE_IDLE,
    SERVE_WORK,
    SERVE_READ,
    SERVE_ACK
  } serve_state_t;

  serve_state_t serve_state;
  logic [1:0]   held_kind;
  logic         held_write;
  logic [7:0]   held_entry;
  logic         held_upper;
  logic [63:0]  held_data;
  logic         schema_access;
  logic         status_clear_framing;
  logic         status_clear_protocol;
  logic         framing_error;
  logic         protocol_error;
  logic [31:0]  status_word;

  assign status_word = {22'd0, protocol_error, framing_error, 3'd0, status_idle, active_bank, active_mode, commit_busy, configured};
  assign schema_access = serve_state == SERVE_WORK && request_sync && held_kind == KIND_SCHEMA && commit_state != COMMIT_LOAD;
  assign commit_start = serve_state == SERVE_WORK && request_sync && held_kind == KIND_COMMIT && held_write && held_data[0] && commit_state == COMMIT_IDLE;
  assign status_clear_framing = serve_state == SERVE_WORK && request_sync && held_kind == KIND_STATUS && held_write && held_data[8];
  assign status_clear_protocol = serve_state == SERVE_WORK && request_sync && held_kind == KIND_STATUS && held_write && held_data[9];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
      armed <= 1'b0;
      serve_state <= SERVE_IDLE;
      // Keep response_data, because the APB side may still be taking it.
      acknowledge <= 1'b0;
      held_kind <= '0;
      held_write <= 1'b0;
      held_entry <= '0;
      held_upper <= 1'b0;
      held_data <= '0;
      held_mode <= 1'b0;
      held_bank <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (settle[1] && !request_sync) begin
        armed <= 1'b1;
      end
      case (serve_state)
        SERVE_IDLE: begin
          if (armed && request_sync) begin
            held_kind <= request_kind;
            held_write <= request_write;
            held_entry <= request_entry;
            held_upper <= request_upper;
            held_data <= request_data;
            held_mode <= request_mode;
            held_bank <= request_bank;
            serve_state <= SERVE_WORK;
          end
        end
        SERVE_WORK: begin
          // a request withdrawn before service is dropped
          if (!request_sync) begin
            serve_state <= SERVE_IDLE;
          end else if (held_kind == KIND_SCHEMA) begin
            if (schema_access) begin
              response_data <= '0;
              serve_state <= held_write ? SERVE_ACK : SERVE_READ;
            end
          end else begin
            response_data <= held_kind == KIND_STATUS && !held_write ? status_word : 32'd0;
            serve_state <= SERVE_ACK;
          end
        end
        SERVE_READ: begin
          response_data <= held_upper ? store_read_data[63:32] : store_read_data[31:0];
          serve_state <= SERVE_ACK;
        end
        default: begin
          acknowledge <= request_sync;
          if (!request_sync) begin
            serve_state <= SERVE_IDLE;
          end
        end
      endcase
    end
  end

  // schema store port, the loader first
  always_comb begin
    if (load_issue) begin
      store_enable = 1'b1;
      store_write = 1'b0;
      store_address = {pending_bank, load_index[6:0]};
    end else begin
      store_enable = schema_access;
      store_write = schema_access && held_write;
      store_address = held_entry;
    end
    store_write_data = held_data;
  end

  // sticky errors, a new error wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
      protocol_error <= 1'b0;
    end else begin
      framing_error <= (framing_error && !status_clear_framing) || framing_event;
      protocol_error <= (protocol_error && !status_clear_protocol) || protocol_event || |slice_error_q;
    end
  end

endmodule
