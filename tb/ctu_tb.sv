// SCUPPER-CTU top-level testbench
module ctu_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int CASE_DEPTH = 16384;
  localparam int ROWS = 128;
  localparam int LANES = 3;
  localparam int LATENCY_LIMIT = 24;

  // case file records
  localparam int KIND_SCHEMA = 'h01;
  localparam int KIND_ROWS = 'h02;
  localparam int KIND_ITEMS = 'h03;
  localparam int KIND_REVERSE = 'h04;
  localparam int KIND_APB = 'h05;
  localparam int KIND_END = 'hFF;

  localparam int ABUSE_LAST_EARLY = 1;
  localparam int ABUSE_LAST_MISSING = 2;
  localparam int ABUSE_MISALIGNED = 3;
  localparam int ABUSE_EXTRA_LAST = 5;
  localparam int ABUSE_EMPTY_SLOT = 6;
  localparam int ABUSE_RUN_AHEAD = 8;
  localparam int FLAG_EXPECT_ERROR = 1 << 8;
  localparam int FLAG_CAPTURE = 1 << 9;

  // registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_COMMIT = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] SCHEMA_BASE = 12'h800;
  localparam int STATUS_CONFIGURED = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_MODE = 2;
  localparam int STATUS_BANK = 3;
  localparam int STATUS_IDLE = 4;
  localparam int STATUS_FRAMING = 8;
  localparam int STATUS_PROTOCOL = 9;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic in_last = 1'b0;
  logic [1023:0] in_data = '0;
  logic [3:0] in_slot_valid = '0;
  logic [51:0] in_tag = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic out_last;
  logic [1023:0] out_data;
  logic [3:0] out_slot_valid;
  logic [51:0] out_tag;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  scupper_ctu dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_last(in_last),
    .in_data(in_data),
    .in_slot_valid(in_slot_valid),
    .in_tag(in_tag),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_last(out_last),
    .out_data(out_data),
    .out_slot_valid(out_slot_valid),
    .out_tag(out_tag),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "";
  real period_ns = 0.714;
  int period_ps = 714;
  int drive_ps = 178;
  int sample_ps = 535;
  int unsigned cycle = 0;
  longint clk_edge_time = 0;
  int errors = 0;
  int watchdog_cycles = 200000;
  bit checks_on = 1'b0;
  bit finished = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("ctu_tb: ERROR at %0t ps, cycle %0d: %s", $time, cycle, message);
    if (errors >= 25) begin
      $display("ctu_tb: too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void abort(string message);
    errors++;
    $display("ctu_tb: ERROR at %0t ps, cycle %0d: %s", $time, cycle, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // case file
  logic [1023:0] case_mem [0:CASE_DEPTH-1];
  int schema_base [int];
  int schema_period [int];
  int rows_base [int];
  int items_base [int];
  int items_count [int];
  int reverse_base [int];
  int reverse_count [int];
  int reverse_schema [int];
  int reverse_flags [int];
  int apb_base = 0;
  int apb_count = 0;

  task automatic load_case(string name);
    int position;
    int kind;
    int a;
    int b;
    int c;
    int d;
    string path;

    path = {"tests/cases/", name, ".hex"};
    for (int i = 0; i < CASE_DEPTH; i++) case_mem[i] = '0;
    $readmemh(path, case_mem);
    position = 0;
    forever begin
      if (position >= CASE_DEPTH) abort({"case file ", path, " has no end record"});
      kind = int'(case_mem[position][7:0]);
      a = int'(case_mem[position][31:16]);
      b = int'(case_mem[position][47:32]);
      c = int'(case_mem[position][63:48]);
      d = int'(case_mem[position][95:64]);
      if (kind == KIND_END) break;
      case (kind)
        KIND_SCHEMA: begin
          schema_base[a] = position + 1;
          schema_period[a] = b;
          position += 1 + 128;
        end
        KIND_ROWS: begin
          rows_base[a] = (b != 0) ? -1 : position + 1;
          position += (b != 0) ? 1 : 1 + ROWS;
        end
        KIND_ITEMS: begin
          items_base[a * 16 + b] = position + 1;
          items_count[a * 16 + b] = c;
          position += 1 + c;
        end
        KIND_REVERSE: begin
          reverse_base[a] = position + 1;
          reverse_schema[a] = b;
          reverse_count[a] = c;
          reverse_flags[a] = d;
          position += 1 + c + ROWS;
        end
        KIND_APB: begin
          apb_base = position + 1;
          apb_count = a;
          position += 1 + a;
        end
        default: abort($sformatf("case file %s: unknown record %0d at word %0d (missing or unreadable file?)",
                                 path, kind, position));
      endcase
    end
    $display("ctu_tb: loaded %s, %0d words, %0d schemas, %0d row blocks, %0d reverse blocks",
             path, position + 1, schema_base.num(), rows_base.num(), reverse_base.num());
  endtask

  // workload rows: alternating bits whose polarity flips with row bit 0 XOR row bit 2
  function automatic logic [1023:0] pattern_row(int row);
    return (row[0] ^ row[2]) ? {128{8'hAA}} : {128{8'h55}};
  endfunction

  // clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    end
    drive_ps = period_ps / 4;
    sample_ps = (3 * period_ps) / 4;
    forever begin
      #(period_ps - period_ps / 2) clk = 1'b1;
      #(period_ps / 2) clk = 1'b0;
    end
  end

  // toggle pclk, or scan_clk in its place in test mode
  initial begin
    forever begin
      #5000;
      if (test_mode) scan_clk = ~scan_clk;
      else pclk = ~pclk;
    end
  end

  // In func mode scan_clk can run high across every low phase of pclk, so that any
  // path from scan_clk into the APB clock would hold that clock high.
  bit scan_clock_func = 1'b0;

  initial begin : scan_clock_in_func
    forever begin
      @(posedge pclk);
      if (scan_clock_func && !test_mode) begin
        #1000 scan_clk = 1'b0;
        #3000 scan_clk = scan_clock_func;
      end
    end
  end

  // run the APB tasks on the clock that the APB side sees
  wire apb_clock = test_mode ? scan_clk : pclk;

  // --------------------------------------------------------------------------------------------
  // row stream source
  // --------------------------------------------------------------------------------------------

  typedef struct {
    int uid;
    bit reverse;
    int block;
    int abuse;
    bit begun;
    bit straggler;
    bit active;
    bit parity;
    int entry;
  } stream_block_t;

  stream_block_t source_queue [$];
  int source_uid = 0;
  int source_row = 0;
  bit beat_pending = 1'b0;
  int in_valid_percent = 100;
  int slot_percent = 100;
  bit sideband_noise = 1'b0;
  bit hold_stream = 1'b0;
  bit source_parity = 1'b0;
  bit misaligned_done = 1'b0;
  bit early_last_done = 1'b0;
  bit junk_done = 1'b0;

  // slots that run one block ahead, and the percentage of beats in which each slot offers an item
  bit [3:0] ahead_slots = '0;
  int ahead_percent [4] = '{100, 100, 100, 100};
  int ahead_taken = 0;

  // reverse block state: per source uid and slot, next and end item index
  int reverse_next [int];
  int reverse_end [int];

  // the items in the beat on the bus
  bit beat_slot_next_block [4];
  bit beat_slot_used [4];

  function automatic void enqueue(bit reverse, int block, int abuse = 0);
    stream_block_t entry;
    entry.uid = source_uid++;
    entry.reverse = reverse;
    entry.block = block;
    entry.abuse = abuse;
    entry.begun = 1'b0;
    entry.straggler = 1'b0;
    entry.active = 1'b0;
    entry.parity = 1'b0;
    entry.entry = -1;
    source_queue.push_back(entry);
  endfunction

  // items of a reverse record are grouped by slot, in slot order
  function automatic void prepare_reverse(int uid, int block);
    int base;
    int count;
    int slot;
    bit seen [4];

    base = reverse_base[block];
    count = reverse_count[block];
    for (int s = 0; s < 4; s++) begin
      reverse_next[uid * 4 + s] = base;
      reverse_end[uid * 4 + s] = base;
      seen[s] = 1'b0;
    end
    for (int i = 0; i < count; i++) begin
      slot = int'(case_mem[base + i][273:272]);
      if (!seen[slot]) reverse_next[uid * 4 + slot] = base + i;
      seen[slot] = 1'b1;
      reverse_end[uid * 4 + slot] = base + i + 1;
    end
  endfunction

  function automatic int reverse_left(int uid, int slot);
    return reverse_end[uid * 4 + slot] - reverse_next[uid * 4 + slot];
  endfunction

  // captured forward output, for the round trip
  logic [255:0] captured [longint];
  bit capture_output = 1'b0;

  function automatic longint capture_key(int block, int slot, logic [12:0] tag);
    logic [12:0] plain;
    plain = tag;
    plain[11] = 1'b0;
    return longint'(block) * 65536 + longint'(slot) * 8192 + longint'(plain);
  endfunction

  function automatic logic [255:0] reverse_item_data(int block, int index);
    int flags;
    logic [12:0] tag;
    int slot;

    flags = reverse_flags[block];
    if ((flags & FLAG_CAPTURE) == 0) return case_mem[index][255:0];
    tag = case_mem[index][268:256];
    slot = int'(case_mem[index][273:272]);
    if (!captured.exists(capture_key(flags >> 16, slot, tag))) begin
      fail($sformatf("round trip: forward block %0d slot %0d tag %h was never captured", flags >> 16, slot, tag));
      return '0;
    end
    return captured[capture_key(flags >> 16, slot, tag)];
  endfunction

  function automatic int reverse_count_slot(int block, int slot);
    int count;

    count = 0;
    for (int i = 0; i < reverse_count[block]; i++) begin
      if (int'(case_mem[reverse_base[block] + i][273:272]) == slot) count++;
    end
    return count;
  endfunction

  // A slot that has carried all of the oldest block goes on with the next one. Beats with
  // no slot valid are allowed, so a slow slot leaves the fast ones waiting on the bus.
  function automatic void pick_run_ahead(int uid);
    int next_uid;

    next_uid = -1;
    if (source_queue.size() > 1 && source_queue[1].reverse) begin
      next_uid = source_queue[1].uid;
      if (!source_queue[1].begun) prepare_reverse(next_uid, source_queue[1].block);
    end
    for (int s = 0; s < 4; s++) begin
      beat_slot_used[s] = 1'b0;
      beat_slot_next_block[s] = 1'b0;
      if ($urandom_range(99) >= ahead_percent[s]) continue;
      if (reverse_left(uid, s) > 0) begin
        beat_slot_used[s] = 1'b1;
      end else if (ahead_slots[s] && next_uid >= 0 && reverse_left(next_uid, s) > 0) begin
        beat_slot_used[s] = 1'b1;
        beat_slot_next_block[s] = 1'b1;
      end
    end
  endfunction

  function automatic void present_reverse();
    int uid;
    int next_uid;
    int block;
    bit any;
    bit done;
    int left_after;
    int used;
    int index;
    logic [12:0] tag;

    uid = source_queue[0].uid;
    block = source_queue[0].block;
    if (!source_queue[0].active) begin
      source_queue[0].active = 1'b1;
      source_queue[0].parity = source_parity;
      source_parity = ~source_parity;
      prepare_reverse(uid, block);
    end

    // pick slots
    if (source_queue[0].abuse == ABUSE_RUN_AHEAD) begin
      pick_run_ahead(uid);
    end else begin
      any = 1'b0;
      for (int s = 0; s < 4; s++) begin
        beat_slot_used[s] = 1'b0;
        beat_slot_next_block[s] = 1'b0;
        if (reverse_left(uid, s) > 0 && $urandom_range(99) < slot_percent) begin
          beat_slot_used[s] = 1'b1;
          any = 1'b1;
        end
      end
      if (!any) begin
        for (int s = 0; s < 4; s++) begin
          if (!any && reverse_left(uid, s) > 0) begin
            beat_slot_used[s] = 1'b1;
            any = 1'b1;
          end
        end
      end
    end

    left_after = 0;
    used = 0;
    for (int s = 0; s < 4; s++) begin
      left_after += reverse_left(uid, s) - ((beat_slot_used[s] && !beat_slot_next_block[s]) ? 1 : 0);
      used += beat_slot_used[s] ? 1 : 0;
    end
    done = (left_after == 0);

    // one item of the next block in a slot that has finished, while another slot has not (R8 rule)
    if (source_queue[0].abuse == ABUSE_MISALIGNED && !misaligned_done && !done && source_queue.size() > 1) begin
      next_uid = source_queue[1].uid;
      if (!source_queue[1].active) begin
        prepare_reverse(next_uid, source_queue[1].block);
      end
      for (int s = 0; s < 4; s++) begin
        if (!misaligned_done && !beat_slot_used[s] && reverse_left(uid, s) == 0 && reverse_left(next_uid, s) > 0) begin
          beat_slot_used[s] = 1'b1;
          beat_slot_next_block[s] = 1'b1;
          misaligned_done = 1'b1;
        end
      end
    end

    in_slot_valid = '0;
    in_tag = '0;
    in_data = '0;
    for (int s = 0; s < 4; s++) begin
      if (beat_slot_used[s]) begin
        if (beat_slot_next_block[s]) begin
          index = reverse_next[source_queue[1].uid * 4 + s];
          tag = case_mem[index][268:256];
          tag[11] = source_parity;
          in_data[256 * s +: 256] = reverse_item_data(source_queue[1].block, index);
        end else begin
          index = reverse_next[uid * 4 + s];
          tag = case_mem[index][268:256];
          tag[11] = source_queue[0].parity;
          in_data[256 * s +: 256] = reverse_item_data(block, index);
        end
        in_slot_valid[s] = 1'b1;
        in_tag[13 * s +: 13] = tag;
      end
    end

    // an item in the slot of a slice without fields, which the block must drop
    if (source_queue[0].abuse == ABUSE_EMPTY_SLOT && !junk_done && !done) begin
      for (int s = 3; s >= 0; s--) begin
        if (!junk_done && !in_slot_valid[s] && reverse_left(uid, s) == 0 && reverse_count_slot(block, s) == 0) begin
          in_slot_valid[s] = 1'b1;
          in_tag[13 * s +: 13] = {1'b0, source_queue[0].parity, 11'h7FF};
          in_data[256 * s +: 256] = {8{32'hDEAD_BEEF}};
          junk_done = 1'b1;
        end
      end
    end

    in_last = done;
    if (source_queue[0].abuse == ABUSE_LAST_MISSING && done) in_last = 1'b0;
    if (source_queue[0].abuse == ABUSE_LAST_EARLY && !done && !early_last_done && left_after < reverse_count[block] / 2) begin
      in_last = 1'b1;
      early_last_done = 1'b1;
    end
  endfunction

  function automatic void present_row();
    int block;
    int base;

    block = source_queue[0].block;
    base = rows_base[block];
    in_data = (base < 0) ? pattern_row(source_row) : case_mem[base + source_row];
    in_last = (source_row == ROWS - 1);
    if (source_queue[0].abuse == ABUSE_EXTRA_LAST && source_row == 50) in_last = 1'b1;
    if (source_queue[0].abuse == ABUSE_LAST_MISSING && source_row == ROWS - 1) in_last = 1'b0;
    if (sideband_noise) begin
      in_slot_valid = 4'($urandom);
      in_tag = {20'($urandom), 32'($urandom)};
    end else begin
      in_slot_valid = '0;
      in_tag = '0;
    end
  endfunction

  function automatic void drive_stream();
    if (beat_pending) return;
    in_valid = 1'b0;
    in_last = 1'b0;
    if (source_queue.size() == 0 || hold_stream) return;
    if ($urandom_range(99) >= in_valid_percent) return;
    if (source_queue[0].reverse) present_reverse();
    else present_row();
    in_valid = 1'b1;
    beat_pending = 1'b1;
  endfunction

  // --------------------------------------------------------------------------------------------
  // expected output
  // --------------------------------------------------------------------------------------------

  int active_schema = 0;
  bit active_reverse = 1'b0;
  int parity_count = 0;
  int blocks_started = 0;
  bit switch_armed = 1'b0;
  int switch_at = 0;
  int switch_schema = 0;
  bit switch_reverse = 1'b0;

  int expect_head = 0;
  int expect_tail = 0;
  bit expect_reverse [int];
  int expect_block [int];
  bit expect_parity [int];
  int expect_base [int];
  int expect_count [int];
  int expect_pending [int];
  int expect_bitmaps [int];
  int expect_next_bitmap [int];
  longint expect_done_beat [int];
  int expect_row [int];
  bit expect_in_complete [int];
  longint expect_t127 [int];
  bit expect_qualified [int];
  bit expect_first_seen [int];
  int expect_next_chunk [longint];
  int item_index [longint];

  longint beats_out = 0;
  int latency_max = -1;
  int latency_blocks = 0;
  bit forward_traffic = 1'b0;
  longint t127_log [$];
  int rows_accepted = 0;
  int reverse_beats = 0;
  int last_progress = 0;

  function automatic longint item_key(int entry, int slot, logic [12:0] tag);
    return longint'(entry) * 65536 + longint'(slot) * 8192 + longint'(tag);
  endfunction

  function automatic int block_begin(bit reverse, int block);
    int entry;
    int key;
    int base;
    int count;
    logic [12:0] tag;

    if (switch_armed && blocks_started >= switch_at) begin
      if (expect_head != expect_tail) begin
        fail($sformatf("block %0d: first row under the new schema taken before the out_last of block %0d", block,
                       expect_block[expect_head]));
      end
      active_schema = switch_schema;
      active_reverse = switch_reverse;
      parity_count = 0;
      switch_armed = 1'b0;
    end
    blocks_started++;
    if (reverse != active_reverse) begin
      fail($sformatf("bench: block %0d sent in the wrong mode", block));
    end

    entry = expect_tail++;
    expect_reverse[entry] = reverse;
    expect_block[entry] = block;
    expect_parity[entry] = parity_count[0];
    parity_count++;
    expect_done_beat[entry] = -10;
    expect_in_complete[entry] = 1'b0;
    expect_first_seen[entry] = 1'b0;
    expect_qualified[entry] = (out_ready === 1'b1);
    expect_t127[entry] = -1;
    expect_row[entry] = 0;

    if (reverse) begin
      if (reverse_schema[block] != active_schema) fail($sformatf("bench: reverse block %0d is not for schema %0d", block, active_schema));
      expect_base[entry] = reverse_base[block] + reverse_count[block];
      expect_count[entry] = ROWS;
      expect_pending[entry] = ROWS;
      return entry;
    end

    forward_traffic = 1'b1;
    key = block * 16 + active_schema;
    if (!items_base.exists(key)) begin
      fail($sformatf("bench: no expected items for block %0d under schema %0d", block, active_schema));
      base = 0;
      count = 0;
    end else begin
      base = items_base[key];
      count = items_count[key];
    end
    expect_base[entry] = base;
    expect_count[entry] = count;
    expect_pending[entry] = count;
    expect_bitmaps[entry] = 0;
    expect_next_bitmap[entry] = 0;
    for (int i = 0; i < count; i++) begin
      tag = case_mem[base + i][268:256];
      tag[11] = expect_parity[entry];
      item_index[item_key(entry, int'(case_mem[base + i][273:272]), tag)] = base + i;
      if (tag[12]) expect_bitmaps[entry]++;
    end
    for (int column = 0; column < 64; column++) expect_next_chunk[longint'(entry) * 64 + column] = 0;
    return entry;
  endfunction

  function automatic void forget_expected();
    expect_head = expect_tail;
    item_index.delete();
  endfunction

  // beat at the output: forward items
  function automatic void check_forward_beat(int head);
    int entry;
    logic [12:0] tag;
    logic [255:0] data;
    longint key;
    int index;
    int column;
    int chunk;
    int latency;

    for (int s = 0; s < 4; s++) begin
      tag = out_tag[13 * s +: 13];
      if (!out_slot_valid[s]) begin
        if (tag !== '0) fail($sformatf("slot %0d is not valid but its tag is %h", s, tag));
        continue;
      end
      data = out_data[256 * s +: 256];

      // the oldest open block or the next one, told apart by parity
      entry = -1;
      for (int e = head; e < expect_tail && e <= head + 1; e++) begin
        if (entry < 0 && !expect_reverse[e] && expect_parity[e] == tag[11]) entry = e;
      end
      if (entry < 0) begin
        fail($sformatf("slot %0d item with tag %h belongs to no open block", s, tag));
        continue;
      end
      key = item_key(entry, s, tag);
      if (!item_index.exists(key)) begin
        fail($sformatf("block %0d: unexpected or repeated item in slot %0d, tag %h", expect_block[entry], s, tag));
        continue;
      end
      index = item_index[key];
      item_index.delete(key);
      if (data !== case_mem[index][255:0]) begin
        fail($sformatf("block %0d slot %0d tag %h: data %h, model %h", expect_block[entry], s, tag, data,
                       case_mem[index][255:0]));
      end
      if (capture_output) captured[capture_key(expect_block[entry], s, tag)] = data;

      if (tag[12]) begin
        if (index != expect_base[entry] + expect_next_bitmap[entry]) begin
          fail($sformatf("block %0d: bitmap beat with tag %h out of column order", expect_block[entry], tag));
        end
        expect_next_bitmap[entry]++;
      end else begin
        column = int'(tag[10:5]);
        chunk = int'(tag[4:0]);
        if (chunk != expect_next_chunk[longint'(entry) * 64 + column]) begin
          fail($sformatf("block %0d column %0d: chunk %0d leaves before chunk %0d", expect_block[entry], column, chunk,
                         expect_next_chunk[longint'(entry) * 64 + column]));
        end
        expect_next_chunk[longint'(entry) * 64 + column] = chunk + 1;
        if (!expect_first_seen[entry]) begin
          expect_first_seen[entry] = 1'b1;
          latency = (expect_t127[entry] < 0) ? 0 : int'(longint'(cycle) + 1 - expect_t127[entry]);
          if (expect_qualified[entry]) begin
            latency_blocks++;
            if (latency > latency_max) latency_max = latency;
            if (latency > LATENCY_LIMIT) begin
              fail($sformatf("block %0d: first chunk %0d cycles after row 127, limit %0d", expect_block[entry], latency,
                             LATENCY_LIMIT));
            end
          end
        end
      end
      expect_pending[entry]--;
      if (expect_pending[entry] == 0) expect_done_beat[entry] = beats_out;
    end
  endfunction

  function automatic void check_row_beat(int head);
    int row;
    logic [1023:0] want;
    logic [12:0] tag;

    row = expect_row[head];
    want = case_mem[expect_base[head] + row];
    if (out_slot_valid !== 4'hF) fail($sformatf("reverse row %0d: out_slot_valid %b", row, out_slot_valid));
    if (out_data !== want) begin
      for (int b = 0; b < 128; b++) begin
        if (out_data[8 * b +: 8] !== want[8 * b +: 8]) begin
          fail($sformatf("reverse block %0d row %0d byte %0d: %h, model %h", expect_block[head], row, b,
                         out_data[8 * b +: 8], want[8 * b +: 8]));
          break;
        end
      end
    end
    tag = {1'b0, expect_parity[head], 4'b0000, 7'(row)};
    for (int s = 0; s < 4; s++) begin
      if (out_tag[13 * s +: 13] !== tag) fail($sformatf("reverse row %0d slot %0d: tag %h, expected %h", row, s,
                                                      out_tag[13 * s +: 13], tag));
    end
    if (out_last !== (row == ROWS - 1)) fail($sformatf("reverse row %0d: out_last %b", row, out_last));
    expect_row[head]++;
    if (expect_row[head] == ROWS) expect_head++;
  endfunction

  function automatic void output_beat();
    int head;

    beats_out++;
    if (expect_head == expect_tail) begin
      fail($sformatf("output beat with nothing expected: slots %b, last %b, tag %h", out_slot_valid, out_last, out_tag));
      return;
    end
    head = expect_head;
    if (expect_reverse[head]) begin
      check_row_beat(head);
      return;
    end

    // out_last of the oldest block, on the beat after its last item
    if (out_last === 1'b1) begin
      if (!expect_in_complete[head]) begin
        fail($sformatf("block %0d: out_last before its row 127 was taken", expect_block[head]));
      end else if (expect_pending[head] != 0) begin
        fail($sformatf("block %0d: out_last with %0d items still to come", expect_block[head], expect_pending[head]));
      end else if (expect_count[head] > 0 && expect_done_beat[head] != beats_out - 1) begin
        fail($sformatf("block %0d: out_last %0d beats after its last item", expect_block[head],
                       beats_out - expect_done_beat[head]));
      end
      expect_head++;
      head = expect_head;
    end else if (out_last !== 1'b0) begin
      fail("out_last unknown on a beat");
    end
    for (int e = head; e < expect_tail && e <= head + 1; e++) begin
      if (!expect_reverse[e] && expect_count[e] > 0 && expect_done_beat[e] == beats_out - 1) begin
        fail($sformatf("block %0d: no out_last on the beat after its last item", expect_block[e]));
        expect_done_beat[e] = -10;
      end
    end
    check_forward_beat(head);
  endfunction

  // --------------------------------------------------------------------------------------------
  // column stream sink
  // --------------------------------------------------------------------------------------------

  int out_ready_percent = 100;
  bit out_ready_low = 1'b0;
  bit expect_not_ready = 1'b0;

  function automatic void drive_sink();
    if (out_ready_low) out_ready = 1'b0;
    else out_ready = ($urandom_range(99) < out_ready_percent);
  endfunction

  // accepted beat at the coming edge
  function automatic void stream_accepted();
    int head_uid;
    bit any_next;

    beat_pending = 1'b0;
    if (source_queue.size() == 0) begin
      fail("bench: a beat was taken with nothing queued");
      return;
    end
    if (source_queue[0].straggler) begin
      void'(source_queue.pop_front());
      return;
    end

    if (!source_queue[0].reverse) begin
      rows_accepted++;
      if (source_row == 0) begin
        source_queue[0].entry = block_begin(1'b0, source_queue[0].block);
        source_queue[0].begun = 1'b1;
      end
      if (source_row == ROWS - 1) begin
        expect_t127[source_queue[0].entry] = longint'(cycle) + 1;
        expect_in_complete[source_queue[0].entry] = 1'b1;
        t127_log.push_back(longint'(cycle) + 1);
      end
      source_row++;
      if (source_row == ROWS) begin
        source_row = 0;
        void'(source_queue.pop_front());
      end
      return;
    end

    // reverse beat
    reverse_beats++;
    head_uid = source_queue[0].uid;
    if (!source_queue[0].begun) begin
      source_queue[0].entry = block_begin(1'b1, source_queue[0].block);
      source_queue[0].begun = 1'b1;
    end
    any_next = 1'b0;
    for (int s = 0; s < 4; s++) begin
      if (beat_slot_used[s] && beat_slot_next_block[s]) any_next = 1'b1;
    end
    if (any_next && !source_queue[1].begun) begin
      source_queue[1].entry = block_begin(1'b1, source_queue[1].block);
      source_queue[1].begun = 1'b1;
    end
    for (int s = 0; s < 4; s++) begin
      if (beat_slot_used[s]) begin
        if (beat_slot_next_block[s]) begin
          reverse_next[source_queue[1].uid * 4 + s]++;
          ahead_taken++;
        end else begin
          reverse_next[head_uid * 4 + s]++;
        end
      end
    end
    if (reverse_left(head_uid, 0) + reverse_left(head_uid, 1) + reverse_left(head_uid, 2) + reverse_left(head_uid, 3) == 0) begin
      expect_in_complete[source_queue[0].entry] = 1'b1;
      void'(source_queue.pop_front());
      if (source_queue.size() > 0 && source_queue[0].reverse && source_queue[0].begun) begin
        source_queue[0].active = 1'b1;
        source_queue[0].parity = source_parity;
        source_parity = ~source_parity;
      end
    end
  endfunction

  // --------------------------------------------------------------------------------------------
  // core clock loop
  // --------------------------------------------------------------------------------------------

  function automatic void sample_core();
    if (rst_n === 1'b0) begin
      if (in_ready !== 1'b0) fail($sformatf("in_ready is %b while rst_n is low", in_ready));
      if (out_valid !== 1'b0) fail($sformatf("out_valid is %b while rst_n is low", out_valid));
      return;
    end
    if (!checks_on) return;
    if ($isunknown(in_ready) || $isunknown(out_valid)) fail($sformatf("in_ready %b, out_valid %b", in_ready, out_valid));
    if (expect_not_ready && in_ready === 1'b1) fail("in_ready is high before the first commit has completed");
    if (out_valid === 1'b1 && ($isunknown(out_last) || $isunknown(out_slot_valid))) fail("out_last or out_slot_valid unknown");

    // blocks that wait for their first chunk lose the latency measure while out_ready is low
    if (out_ready !== 1'b1) begin
      for (int e = expect_head; e < expect_tail; e++) expect_qualified[e] = 1'b0;
    end

    if (in_valid && in_ready === 1'b1) begin
      stream_accepted();
      last_progress = int'(cycle);
    end
    if (out_valid === 1'b1 && out_ready) begin
      output_beat();
      last_progress = int'(cycle);
    end
  endfunction

  initial begin : core_loop
    forever begin
      @(posedge clk);
      cycle++;
      clk_edge_time = $time;
      if (int'(cycle) > watchdog_cycles && !finished) begin
        abort($sformatf("watchdog: %0d core cycles", watchdog_cycles));
      end
      #(drive_ps);
      drive_stream();
      drive_sink();
      #(sample_ps - drive_ps);
      sample_core();
    end
  end

  // --------------------------------------------------------------------------------------------
  // APB
  // --------------------------------------------------------------------------------------------

  bit apb_abandon = 1'b0;
  int apb_last_cycles = 0;
  int apb_wait_limit = 500;
  bit apb_release = 1'b0;

  // end the bus cycle after a transfer unless the next one starts at the same edge
  initial begin : apb_idle
    forever begin
      @(posedge apb_clock);
      #2500;
      if (apb_release) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_release = 1'b0;
      end
    end
  end

  // read data of the last access, which apb_prdata keeps until the next one starts
  logic [31:0] prdata_held = '0;
  bit prdata_held_known = 1'b0;

  initial begin : apb_monitor
    forever begin
      @(posedge apb_clock);
      #7500;
      if (presetn === 1'b0 && apb_pready !== 1'b0) fail($sformatf("apb_pready is %b while presetn is low", apb_pready));
      if (checks_on && presetn === 1'b1 && apb_psel && apb_penable && $isunknown(apb_pready)) fail("apb_pready unknown");
      if (presetn !== 1'b1) prdata_held_known = 1'b0;
      if (checks_on && prdata_held_known && !apb_psel && apb_prdata !== prdata_held) begin
        fail($sformatf("apb_prdata changed to %h between accesses, the last access ended with %h", apb_prdata,
                       prdata_held));
        prdata_held_known = 1'b0;
      end
    end
  end

  // one transfer; done is 0 when it was abandoned in an APB reset
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit done);
    int waits;

    rdata = '0;
    error = 1'b0;
    done = 1'b0;
    @(posedge apb_clock);
    apb_release = 1'b0;
    #2500;
    prdata_held_known = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'h0;
    apb_last_cycles = 1;
    @(posedge apb_clock);
    #2500;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      #5000;
      if (presetn !== 1'b1 || apb_abandon) break;
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        done = 1'b1;
        prdata_held = apb_prdata;
        prdata_held_known = 1'b1;
        if ($isunknown(apb_pslverr) || (!write && !apb_pslverr && $isunknown(apb_prdata))) begin
          fail($sformatf("APB %s %h: unknown response", write ? "write" : "read", address));
        end
        if (!write && apb_pslverr === 1'b1 && apb_prdata !== 32'h0) begin
          fail($sformatf("APB read %h: error with data %h", address, apb_prdata));
        end
        break;
      end
      waits++;
      if (waits > apb_wait_limit) abort($sformatf("APB access to %h never ended", address));
      @(posedge apb_clock);
      #2500;
    end
    apb_last_cycles = waits + 2;
    apb_release = 1'b1;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit done;

    apb_transfer(1'b1, address, data, unused, error, done);
    if (done && error) fail($sformatf("APB write %h = %h ended with pslverr", address, data));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit done;

    apb_transfer(1'b0, address, 32'h0, data, error, done);
    if (done && error) fail($sformatf("APB read %h ended with pslverr", address));
  endtask

  // schema store shadow, to skip rewriting equal entries
  logic [63:0] shadow [256];
  bit shadow_known [256];
  logic [31:0] holding = '0;
  bit holding_known = 1'b0;

  task automatic write_entry(int entry, logic [63:0] value);
    if (!holding_known || holding != value[31:0]) begin
      apb_write(SCHEMA_BASE + 12'(8 * entry), value[31:0]);
      holding = value[31:0];
      holding_known = 1'b1;
    end
    apb_write(SCHEMA_BASE + 12'(8 * entry + 4), value[63:32]);
    shadow[entry] = value;
    shadow_known[entry] = 1'b1;
  endtask

  task automatic load_schema(int bank, int schema);
    int written;
    logic [63:0] value;

    // entries with a zero lower half first, so the holding register is written once for them
    written = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 128; i++) begin
        value = case_mem[schema_base[schema] + i][63:0];
        if ((value[31:0] == 32'h0) != (pass == 0)) continue;
        if (!shadow_known[bank * 128 + i] || shadow[bank * 128 + i] != value) begin
          write_entry(bank * 128 + i, value);
          written++;
        end
      end
    end
    $display("ctu_tb: schema %0d in bank %0d (%0d entries written)", schema, bank, written);
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(REG_STATUS, status);
  endtask

  task automatic wait_commit_done(output logic [31:0] status);
    int polls;

    polls = 0;
    forever begin
      read_status(status);
      if (!status[STATUS_BUSY] && status[STATUS_CONFIGURED]) break;
      polls++;
      if (polls > 2000) abort("commit never completed");
    end
  endtask

  task automatic commit(bit reverse, int bank, int schema);
    logic [31:0] status;

    // rows queued behind the commit are the first blocks under it
    active_schema = schema;
    active_reverse = reverse;
    parity_count = 0;
    source_parity = 1'b0;
    apb_write(REG_CONFIG, {30'h0, 1'(bank), reverse});
    apb_write(REG_COMMIT, 32'h1);
    wait_commit_done(status);
    if (status[STATUS_MODE] !== reverse || status[STATUS_BANK] !== 1'(bank)) begin
      fail($sformatf("after commit: STATUS %h, expected mode %0d bank %0d", status, reverse, bank));
    end
    $display("ctu_tb: committed schema %0d, %s mode, bank %0d", schema, reverse ? "reverse" : "forward", bank);
  endtask

  task automatic expect_status(string what, int bit_index, bit value);
    logic [31:0] status;

    read_status(status);
    if (status[bit_index] !== value) fail($sformatf("%s: STATUS %h, bit %0d should be %0d", what, status, bit_index, value));
  endtask

  // --------------------------------------------------------------------------------------------
  // waits and resets
  // --------------------------------------------------------------------------------------------

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
    #(period_ps / 8);
  endtask

  task automatic drain(string what, int limit = 4000);
    last_progress = int'(cycle);
    while (source_queue.size() > 0 || beat_pending || expect_head != expect_tail) begin
      @(posedge clk);
      if (int'(cycle) - last_progress > limit) begin
        if (expect_head != expect_tail) begin
          $display("ctu_tb: oldest open block %0d: %0d of %0d %s still to come, in_ready %b, out_valid %b",
                   expect_block[expect_head], expect_pending[expect_head] - (expect_reverse[expect_head] ? expect_row[expect_head] : 0),
                   expect_count[expect_head], expect_reverse[expect_head] ? "rows" : "items", in_ready, out_valid);
        end
        abort($sformatf("%s: no transfer for %0d cycles (%0d blocks queued, %0d blocks awaiting output)", what, limit,
                        source_queue.size(), expect_tail - expect_head));
      end
    end
    core_cycles(16);
    $display("ctu_tb: %s done at cycle %0d", what, cycle);
  endtask

  task automatic wait_source_empty();
    int start;

    start = int'(cycle);
    while (source_queue.size() > 0 || beat_pending) begin
      @(posedge clk);
      if (int'(cycle) - start > 100000) abort("the row stream never drained");
    end
    #(period_ps / 8);
  endtask

  task automatic wait_rows(int count);
    int start;

    start = int'(cycle);
    while (rows_accepted < count) begin
      @(posedge clk);
      if (int'(cycle) - start > 100000) abort("rows never arrived");
    end
    #(period_ps / 8);
  endtask

  task automatic wait_reverse_beats(int count);
    int start;

    start = int'(cycle);
    while (reverse_beats < count) begin
      @(posedge clk);
      if (int'(cycle) - start > 100000) abort("reverse beats never arrived");
    end
    #(period_ps / 8);
  endtask

  // a point a fraction of a cycle after a clk edge, clear of pclk edges
  task automatic quiet_point();
    longint phase;

    forever begin
      @(posedge clk);
      #(period_ps / 8);
      phase = $time % 5000;
      if (phase > 400 && phase < 4600) break;
    end
  endtask

  // a point a fraction of a cycle after a pclk edge, clear of clk edges
  task automatic quiet_pclk_point();
    longint phase;

    @(posedge pclk);
    #1000;
    forever begin
      phase = ($time - clk_edge_time) % period_ps;
      if (phase > 60 && (phase < period_ps / 2 - 60 || phase > period_ps / 2 + 60) && phase < period_ps - 60) break;
      #37;
    end
  endtask

  // shortest reset allowed: 8 clk and 3 pclk rising edges
  task automatic hold_minimum();
    fork
      repeat (8) @(posedge clk);
      repeat (3) @(posedge pclk);
    join
    quiet_point();
  endtask

  task automatic flush_stream();
    source_queue.delete();
    beat_pending = 1'b0;
    source_row = 0;
    in_valid = 1'b0;
    in_last = 1'b0;
    forget_expected();
    switch_armed = 1'b0;
  endtask

  task automatic start_up();
    logic [31:0] id;

    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    repeat (16) @(posedge clk);
    quiet_point();
    rst_n = 1'b1;
    presetn = 1'b1;
    holding_known = 1'b0;
    repeat (4) @(posedge pclk);
    core_cycles(8);
    checks_on = 1'b1;
    apb_read(REG_ID, id);
    if (id[31:8] !== 24'h5CC7A0) fail($sformatf("ID %h", id));
    if (id[3:0] !== 4'(LANES)) abort($sformatf("ID reports L = %0d; the cases are for L = %0d", id[3:0], LANES));
  endtask

  // --------------------------------------------------------------------------------------------
  // checks shared by tests
  // --------------------------------------------------------------------------------------------

  function automatic int blocks_of_schema(int schema, ref int blocks [$]);
    blocks.delete();
    foreach (items_base[key]) begin
      if (key % 16 == schema) blocks.push_back(key / 16);
    end
    blocks.sort();
    return blocks.size();
  endfunction

  function automatic void reverse_blocks_of_schema(int schema, ref int blocks [$]);
    blocks.delete();
    foreach (reverse_schema[block]) begin
      if (reverse_schema[block] == schema) blocks.push_back(block);
    end
    blocks.sort();
  endfunction

  // steady block period over the blocks from the second on, from their row 127 edges
  task automatic check_period(string what, int first_log, int expected);
    int count;
    longint span;
    real period;

    count = t127_log.size() - first_log;
    if (count < 3) begin
      fail($sformatf("%s: %0d blocks are too few to measure the period", what, count));
      return;
    end
    span = t127_log[t127_log.size() - 1] - t127_log[first_log + 1];
    period = real'(span) / real'(count - 2);
    $display("ctu_tb: %s: %0.2f cycles per block, model %0d", what, period, expected);
    if (span != longint'(expected) * (count - 2)) begin
      fail($sformatf("%s: %0.2f cycles per block, the model gives %0d", what, period, expected));
    end
  endtask

  task automatic finish_run();
    if (forward_traffic) begin
      if (latency_blocks == 0) fail("no block had out_ready high from its first row to its first chunk");
      else $display("FIGURE first_chunk_latency %0d", latency_max);
      $display("ctu_tb: first-chunk latency measured on %0d blocks", latency_blocks);
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("ctu_tb: %s finished at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("ctu_tb: %s finished with %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------------------------
  // tests
  // --------------------------------------------------------------------------------------------

  task automatic test_workload();
    int blocks;
    longint span;
    real rate;

    if (!$value$plusargs("blocks=%d", blocks)) blocks = 48;
    load_case("workload");
    start_up();
    load_schema(0, 0);
    commit(1'b0, 0, 0);
    for (int i = 0; i < blocks; i++) enqueue(1'b0, 0);
    wait_rows(1);
    $display("FIGURE workload_start_ns %0d", $time / 1000);
    drain("workload");
    $display("FIGURE workload_end_ns %0d", $time / 1000);
    span = t127_log[t127_log.size() - 1] - t127_log[0];
    rate = real'(128 * (blocks - 1)) / real'(span);
    $display("FIGURE rows_per_cycle %0.4f", rate);
    $display("FIGURE cycles %0d", cycle);
    if (span != longint'(128 * (blocks - 1))) begin
      fail($sformatf("workload: %0d rows in %0d cycles after the first block, not one row per cycle", 128 * (blocks - 1),
                     span));
    end
  endtask

  task automatic test_forward();
    int blocks [$];
    int first_log;

    load_case("forward");
    start_up();
    sideband_noise = 1'b1;
    for (int schema = 0; schema < schema_base.num(); schema++) begin
      load_schema(0, schema);
      commit(1'b0, 0, schema);
      void'(blocks_of_schema(schema, blocks));
      first_log = t127_log.size();
      foreach (blocks[i]) enqueue(1'b0, blocks[i]);
      drain($sformatf("forward schema %0d", schema));
      check_period($sformatf("forward schema %0d", schema), first_log, schema_period[schema]);
      expect_status("forward", STATUS_IDLE, 1'b1);
    end
  endtask

  task automatic test_stall();
    int blocks [$];
    logic [31:0] status;

    load_case("forward");
    start_up();
    load_schema(0, 0);
    commit(1'b0, 0, 0);
    void'(blocks_of_schema(0, blocks));

    // random stalls on both streams after two steady blocks
    enqueue(1'b0, blocks[0]);
    enqueue(1'b0, blocks[1]);
    wait_source_empty();
    in_valid_percent = 80;
    out_ready_percent = 55;
    foreach (blocks[i]) enqueue(1'b0, blocks[i]);
    drain("random stalls");
    in_valid_percent = 100;
    out_ready_percent = 100;

    // bitmap store full behind a long out_ready stall (R2)
    load_schema(0, 5);
    commit(1'b0, 0, 5);
    void'(blocks_of_schema(5, blocks));
    foreach (blocks[i]) enqueue(1'b0, blocks[i]);
    wait_rows(rows_accepted + 1);
    out_ready_low = 1'b1;
    core_cycles(700);
    read_status(status);
    if (status[STATUS_IDLE] !== 1'b0) fail($sformatf("STATUS %h shows idle with blocks held by out_ready", status));
    $display("ctu_tb: %0d blocks taken during the stall", expect_tail - expect_head);
    out_ready_low = 1'b0;
    drain("long stall, forward");
  endtask

  task automatic test_reverse();
    int blocks [$];
    logic [31:0] status;

    load_case("reverse");
    start_up();
    for (int schema = 0; schema < schema_base.num(); schema++) begin
      load_schema(0, schema);
      commit(1'b1, 0, schema);
      reverse_blocks_of_schema(schema, blocks);
      slot_percent = (schema == 0) ? 60 : 100;
      out_ready_percent = (schema == 0) ? 70 : 100;
      if (schema == 4) begin
        out_ready_low = 1'b1;
        foreach (blocks[i]) enqueue(1'b1, blocks[i]);
        core_cycles(900);
        out_ready_low = 1'b0;
        drain("reverse schema 4 after a long stall");

        // small blocks back to back with no back-pressure
        foreach (blocks[i]) enqueue(1'b1, blocks[i]);
      end else if (schema == 6) begin
        // A slow sink keeps the slice's output queue full when a block's read ends, so the
        // next two blocks can both wait in the banks before the next read starts.
        out_ready_percent = 10;
        foreach (blocks[i]) enqueue(1'b1, blocks[i]);
        drain("reverse schema 6 behind a slow sink");
        out_ready_percent = 100;
      end else if (schema == 1) begin
        junk_done = 1'b0;
        enqueue(1'b1, blocks[0], ABUSE_EMPTY_SLOT);
        for (int i = 1; i < blocks.size(); i++) enqueue(1'b1, blocks[i]);
      end else begin
        foreach (blocks[i]) enqueue(1'b1, blocks[i]);
      end
      drain($sformatf("reverse schema %0d", schema));
      if (schema == 1) begin
        // whether a dropped item also flags a protocol error is not specified
        read_status(status);
        $display("ctu_tb: item for a slice without fields: STATUS.protocol_error %b", status[STATUS_PROTOCOL]);
        apb_write(REG_STATUS, 32'h200);
      end
      expect_status("reverse", STATUS_PROTOCOL, 1'b0);
    end
  endtask

  task automatic test_roundtrip();
    int blocks [$];

    load_case("roundtrip");
    start_up();
    load_schema(0, 0);
    commit(1'b0, 0, 0);
    capture_output = 1'b1;
    enqueue(1'b0, 0);
    drain("round trip, forward, out_ready high");
    out_ready_percent = 80;
    enqueue(1'b0, 1);
    drain("round trip, forward, out_ready random");
    capture_output = 1'b0;
    commit(1'b1, 0, 0);
    slot_percent = 75;
    enqueue(1'b1, 100);
    enqueue(1'b1, 101);
    drain("round trip, reverse");

    // reverse after a schema change: old bank data must not show
    load_schema(0, 1);
    commit(1'b1, 0, 1);
    enqueue(1'b1, 110);
    enqueue(1'b1, 111);
    drain("reverse after schema change");
    expect_status("round trip", STATUS_PROTOCOL, 1'b0);

    // sweep every lane of every slice through each width that it can hold
    for (int schema = 2; schema < schema_base.num(); schema++) begin
      load_schema(0, schema);
      commit(1'b0, 0, schema);
      void'(blocks_of_schema(schema, blocks));
      capture_output = 1'b1;
      foreach (blocks[i]) enqueue(1'b0, blocks[i]);
      drain($sformatf("width sweep %0d, forward", schema - 2));
      capture_output = 1'b0;
      commit(1'b1, 0, schema);
      reverse_blocks_of_schema(schema, blocks);
      foreach (blocks[i]) enqueue(1'b1, blocks[i]);
      drain($sformatf("width sweep %0d, reverse", schema - 2));
    end
    expect_status("width sweep", STATUS_PROTOCOL, 1'b0);
  endtask

  task automatic test_errors();
    int blocks [$];
    int abuse;
    logic [31:0] status;

    load_case("errors");
    start_up();

    // framing
    load_schema(0, 0);
    commit(1'b0, 0, 0);
    void'(blocks_of_schema(0, blocks));
    enqueue(1'b0, blocks[0]);
    drain("framing, clean block");
    expect_status("clean block", STATUS_FRAMING, 1'b0);
    enqueue(1'b0, blocks[1], ABUSE_EXTRA_LAST);
    drain("framing, in_last on row 50");
    read_status(status);
    if (status[STATUS_FRAMING] !== 1'b1 || status[STATUS_PROTOCOL] !== 1'b0) fail($sformatf("in_last on row 50: STATUS %h", status));
    apb_write(REG_STATUS, 32'h200);
    expect_status("protocol error cleared alone", STATUS_FRAMING, 1'b1);
    apb_write(REG_STATUS, 32'h100);
    expect_status("framing error cleared", STATUS_FRAMING, 1'b0);
    enqueue(1'b0, blocks[2], ABUSE_LAST_MISSING);
    drain("framing, no in_last on row 127");
    expect_status("no in_last on row 127", STATUS_FRAMING, 1'b1);
    apb_write(REG_STATUS, 32'h100);
    enqueue(1'b0, blocks[3]);
    drain("framing, clean block after");
    expect_status("clean block after errors", STATUS_FRAMING, 1'b0);

    // reverse protocol
    load_schema(0, 1);
    commit(1'b1, 0, 1);
    reverse_blocks_of_schema(1, blocks);
    slot_percent = 80;
    for (int i = 0; i < blocks.size(); i++) begin
      abuse = reverse_flags[blocks[i]] & 15;
      misaligned_done = 1'b0;
      early_last_done = 1'b0;
      enqueue(1'b1, blocks[i], abuse);
      if (abuse == ABUSE_MISALIGNED) begin
        i++;
        enqueue(1'b1, blocks[i], reverse_flags[blocks[i]] & 15);
      end
      drain($sformatf("reverse block %0d, abuse %0d", blocks[i], abuse));
      if (abuse == ABUSE_MISALIGNED && !misaligned_done) fail("bench: misaligned beat never sent");
      read_status(status);
      if (status[STATUS_PROTOCOL] !== ((reverse_flags[blocks[i]] & FLAG_EXPECT_ERROR) != 0 || abuse != 0)) begin
        fail($sformatf("reverse block %0d with abuse %0d: STATUS %h", blocks[i], abuse, status));
      end
      apb_write(REG_STATUS, 32'h200);
      expect_status("protocol error cleared", STATUS_PROTOCOL, 1'b0);
    end

    // Slots 0, 1 and 3 run one block ahead of a slow slot 2. Each block's first bitmap
    // beat then arrives just after the block before last has closed, while that block's
    // bitmaps may still be in the store.
    load_schema(0, 2);
    commit(1'b1, 0, 2);
    reverse_blocks_of_schema(2, blocks);
    ahead_slots = 4'b1011;
    ahead_percent = '{100, 100, 25, 100};
    ahead_taken = 0;
    foreach (blocks[i]) enqueue(1'b1, blocks[i], ABUSE_RUN_AHEAD);
    drain("reverse, slots 0, 1 and 3 one block ahead of slot 2");
    $display("ctu_tb: %0d items taken one block ahead", ahead_taken);
    expect_status("slots one block ahead", STATUS_PROTOCOL, 1'b1);
    apb_write(REG_STATUS, 32'h200);

    // random slot rates, slot 0 always ahead and at least one slot never
    for (int round = 0; round < 4; round++) begin
      ahead_slots = {3'($urandom), 1'b1};
      if (ahead_slots == 4'hF) ahead_slots[1 + $urandom_range(2)] = 1'b0;
      ahead_percent[0] = 50 + $urandom_range(50);
      for (int s = 1; s < 4; s++) ahead_percent[s] = 15 + $urandom_range(85);
      ahead_taken = 0;
      foreach (blocks[i]) enqueue(1'b1, blocks[i], ABUSE_RUN_AHEAD);
      drain($sformatf("reverse, slots %b ahead at %0d, %0d, %0d and %0d percent", ahead_slots, ahead_percent[0],
                      ahead_percent[1], ahead_percent[2], ahead_percent[3]));
      $display("ctu_tb: %0d items taken one block ahead", ahead_taken);
      expect_status("random slots ahead", STATUS_PROTOCOL, ahead_taken > 0);
      apb_write(REG_STATUS, 32'h200);
    end
  endtask

  task automatic run_apb_script();
    logic [127:0] op;
    logic [31:0] rdata;
    bit error;
    bit done;

    for (int i = 0; i < apb_count; i++) begin
      op = case_mem[apb_base + i][127:0];
      apb_transfer(op[7:0] == 1, op[19:8], op[63:32], rdata, error, done);
      if (!done) fail("APB script: access abandoned");
      if (error !== case_mem[apb_base + i][128]) begin
        fail($sformatf("APB %s %h: pslverr %b, model %b", op[7:0] == 1 ? "write" : "read", op[19:8], error,
                       case_mem[apb_base + i][128]));
      end
      if (op[7:0] == 2 && ((rdata ^ op[95:64]) & op[127:96]) != 0) begin
        fail($sformatf("APB read %h: %h, model %h under mask %h", op[19:8], rdata, op[95:64], op[127:96]));
      end
    end
    $display("ctu_tb: register script, %0d accesses", apb_count);
  endtask

  task automatic test_apb();
    logic [31:0] status;
    logic [31:0] data;

    load_case("apb");
    start_up();
    read_status(status);
    if (status[STATUS_CONFIGURED] || status[STATUS_BUSY] || status[STATUS_FRAMING] || status[STATUS_PROTOCOL]) begin
      fail($sformatf("STATUS %h after reset", status));
    end
    expect_not_ready = 1'b1;
    run_apb_script();
    for (int e = 0; e < 256; e++) shadow_known[e] = 1'b0;

    load_schema(0, 0);
    expect_not_ready = 1'b0;
    commit(1'b0, 0, 0);
    enqueue(1'b0, 0);
    drain("block after commit");

    // a commit written while one is busy is ignored
    out_ready_low = 1'b1;
    enqueue(1'b0, 1);
    wait_source_empty();
    core_cycles(300);
    apb_write(REG_CONFIG, 32'h0);
    apb_write(REG_COMMIT, 32'h1);
    read_status(status);
    if (status[STATUS_BUSY] !== 1'b1) fail($sformatf("commit behind held output: STATUS %h, busy should be set", status));
    apb_write(REG_CONFIG, 32'h3);
    apb_write(REG_COMMIT, 32'h1);
    apb_read(REG_COMMIT, data);
    if (data !== 32'h0) fail($sformatf("COMMIT reads %h", data));
    out_ready_low = 1'b0;
    wait_commit_done(status);
    if (status[STATUS_BANK] !== 1'b0 || status[STATUS_MODE] !== 1'b0) fail($sformatf("second commit not ignored: STATUS %h", status));
    drain("commit while busy");
    active_schema = 0;
    parity_count = 0;

    // the schema store answers during a load, after it
    apb_write(REG_CONFIG, 32'h0);
    apb_write(REG_COMMIT, 32'h1);
    write_entry(200, 64'h0123_4567_89AB_CDEF);
    apb_read(SCHEMA_BASE + 12'(8 * 200), data);
    if (data !== 32'h89AB_CDEF) fail($sformatf("entry 200 lower half %h after a write during a load", data));
    apb_read(SCHEMA_BASE + 12'(8 * 3 + 4), data);
    if (data !== shadow[3][63:32]) fail($sformatf("entry 3 upper half %h during a load, written %h", data, shadow[3][63:32]));
    wait_commit_done(status);
    if (status[STATUS_BANK] !== 1'b0) fail($sformatf("STATUS %h after the third commit", status));
    enqueue(1'b0, 0);
    drain("block after the third commit");
    expect_status("idle", STATUS_IDLE, 1'b1);
  endtask

  task automatic test_commit();
    logic [31:0] status;
    int blocks [$];
    int paused;

    load_case("commit");
    start_up();
    load_schema(0, 0);
    load_schema(1, 1);
    commit(1'b0, 0, 0);

    // a new schema while rows arrive every cycle
    for (int block = 0; block < 6; block++) enqueue(1'b0, block);
    wait_rows(128 + 20);
    apb_write(REG_CONFIG, 32'h2);
    apb_write(REG_COMMIT, 32'h1);
    switch_at = blocks_started;
    switch_schema = 1;
    switch_reverse = 1'b0;
    switch_armed = 1'b1;
    $display("ctu_tb: commit taken during block %0d, the new schema starts at block %0d", blocks_started - 1, switch_at);
    drain("commit during traffic");
    read_status(status);
    if (status[STATUS_BANK] !== 1'b1 || status[STATUS_BUSY] !== 1'b0) fail($sformatf("STATUS %h after the commit in traffic", status));
    if (switch_armed) fail("bench: no block was sent after the commit");

    // a mode change while rows arrive every cycle; the beat left on the bus is an empty reverse beat
    load_schema(0, 2);
    for (int block = 0; block < 6; block++) enqueue(1'b0, block);
    wait_rows(rows_accepted + 128 + 30);
    apb_write(REG_CONFIG, 32'h1);
    apb_write(REG_COMMIT, 32'h1);
    switch_at = blocks_started;
    switch_schema = 2;
    switch_reverse = 1'b1;
    switch_armed = 1'b1;
    for (int i = source_queue.size() - 1; i >= 0; i--) begin
      if (!source_queue[i].begun) begin
        if (i == 0 && beat_pending) source_queue[i].straggler = 1'b1;
        else source_queue.delete(i);
      end
    end
    source_parity = 1'b0;
    reverse_blocks_of_schema(2, blocks);
    foreach (blocks[i]) enqueue(1'b1, blocks[i]);
    $display("ctu_tb: mode change taken during block %0d", blocks_started - 1);
    drain("mode change during traffic");
    read_status(status);
    if (status[STATUS_MODE] !== 1'b1 || status[STATUS_BANK] !== 1'b0) fail($sformatf("STATUS %h after the mode change", status));

    // and back to forward mode from idle
    commit(1'b0, 1, 1);
    enqueue(1'b0, 4);
    enqueue(1'b0, 5);
    drain("forward after reverse");

    // a commit while the rows pause after row 39 of a block
    apb_write(REG_CONFIG, 32'h0);
    enqueue(1'b0, 0);
    enqueue(1'b0, 1);
    wait_rows(rows_accepted + 40);
    hold_stream = 1'b1;
    paused = expect_tail - 1;
    $display("ctu_tb: rows paused after row 39 of block %0d at cycle %0d", expect_block[paused], cycle);
    core_cycles(150);
    apb_write(REG_COMMIT, 32'h1);
    switch_at = blocks_started;
    switch_schema = 2;
    switch_reverse = 1'b0;
    switch_armed = 1'b1;
    $display("ctu_tb: commit taken at cycle %0d with block %0d open", cycle, expect_block[paused]);

    // The paused block keeps the old schema, so the commit must still wait for its row 127.
    core_cycles(100);
    read_status(status);
    if (status[STATUS_BUSY] !== 1'b1 || status[STATUS_BANK] !== 1'b1) begin
      fail($sformatf("STATUS %h while block %0d waits for row 40: the commit must wait for the block boundary", status,
                     expect_block[paused]));
    end

    // resume with row 40 of the old block
    $display("ctu_tb: rows resume at cycle %0d", cycle);
    hold_stream = 1'b0;
    wait_rows(rows_accepted + 88 + 1);
    if (switch_armed) fail("bench: the block after the pause did not start under the new schema");
    read_status(status);
    if (status[STATUS_BANK] !== 1'b0 || status[STATUS_MODE] !== 1'b0 || status[STATUS_BUSY] !== 1'b0) begin
      fail($sformatf("STATUS %h once the block after the pause has begun", status));
    end
    drain("commit during a pause in the rows");
  endtask

  task automatic test_release();
    int blocks [$];
    int after_stall;

    load_case("release");
    start_up();
    load_schema(0, 0);
    commit(1'b0, 0, 0);
    void'(blocks_of_schema(0, blocks));
    foreach (blocks[i]) enqueue(1'b0, blocks[i]);

    // out_ready falls while block 1 is read and block 2 arrives
    wait_rows(2 * 128 + 40);
    out_ready_low = 1'b1;
    core_cycles(150);
    out_ready_low = 1'b0;
    after_stall = latency_blocks;
    drain("release after a stall");
    if (latency_blocks - after_stall < 2) begin
      fail($sformatf("only %0d blocks after the stall had out_ready high throughout", latency_blocks - after_stall));
    end

    // Stop the sink once the first block has sent 75 of its 96 chunks. The output queues
    // then hold the last reads of that block in slice 0 past its release, while the block
    // after next streams in behind them.
    load_schema(0, 1);
    commit(1'b0, 0, 1);
    void'(blocks_of_schema(1, blocks));
    foreach (blocks[i]) enqueue(1'b0, blocks[i]);
    while (expect_head == expect_tail || expect_count[expect_head] - expect_pending[expect_head] < 75) @(posedge clk);
    out_ready_low = 1'b1;
    core_cycles(300);
    out_ready_low = 1'b0;
    drain("slice 0 after a stall late in a block");
  endtask

  task automatic test_reset_core();
    logic [31:0] status;
    logic [31:0] data;
    bit error;
    bit done;
    int blocks [$];

    load_case("release");
    start_up();
    load_schema(0, 0);
    commit(1'b0, 0, 0);
    void'(blocks_of_schema(0, blocks));
    enqueue(1'b0, blocks[0], ABUSE_EXTRA_LAST);
    drain("block with a framing error");
    expect_status("before core reset", STATUS_FRAMING, 1'b1);

    // core reset in mid-traffic, a fraction of a cycle after an edge
    out_ready_percent = 70;
    for (int i = 1; i < blocks.size(); i++) enqueue(1'b0, blocks[i]);
    wait_rows(rows_accepted + 128 + 60);
    quiet_point();
    rst_n = 1'b0;
    $display("ctu_tb: rst_n asserted at cycle %0d", cycle);

    // both accesses fall inside the reset, which is held until they end
    apb_transfer(1'b0, REG_STATUS, 32'h0, data, error, done);
    if (!error) fail("STATUS read during core reset ended without pslverr");
    apb_transfer(1'b1, SCHEMA_BASE + 12'(8 * 10 + 4), 32'hDEAD_BEEF, data, error, done);
    if (!error) fail("schema write during core reset ended without pslverr");
    hold_minimum();

    // blocks in flight are lost; row 0 of a new block waits on the bus from the first cycle after release
    flush_stream();
    parity_count = 0;
    enqueue(1'b0, blocks[1]);
    expect_not_ready = 1'b1;
    out_ready_percent = 100;
    rst_n = 1'b1;
    $display("ctu_tb: rst_n released at cycle %0d", cycle);
    apb_transfer(1'b0, REG_STATUS, 32'h0, status, error, done);
    if (!error && (status[STATUS_CONFIGURED] || status[STATUS_FRAMING])) fail($sformatf("STATUS %h just after core reset", status));
    if (!error) fail("STATUS read with its setup phase in the first pclk cycle after rst_n rose ended without pslverr");
    apb_read(SCHEMA_BASE + 12'(8 * 10 + 4), data);
    if (data !== shadow[10][63:32]) fail($sformatf("entry 10 upper half %h after a write refused in reset, was %h", data,
                                                   shadow[10][63:32]));
    core_cycles(40);
    expect_not_ready = 1'b0;
    commit(1'b0, 0, 0);
    for (int i = 2; i < blocks.size(); i++) enqueue(1'b0, blocks[i]);
    drain("traffic after core reset");
    expect_status("after core reset", STATUS_FRAMING, 1'b0);

    // reverse traffic in slice 1 alone, one block read out while the next is written
    commit(1'b1, 0, 0);
    reverse_blocks_of_schema(0, blocks);
    foreach (blocks[i]) enqueue(1'b1, blocks[i]);

    // Reset 20 beats into the second block, while slice 1 holds part of it in its banks
    // and lanes and the first block's rows are still leaving.
    wait_reverse_beats(reverse_beats + 128 + 20);
    quiet_point();
    rst_n = 1'b0;
    $display("ctu_tb: rst_n asserted at cycle %0d, 20 beats into reverse block %0d", cycle, blocks[1]);

    // a commit refused in reset
    apb_transfer(1'b1, REG_COMMIT, 32'h1, data, error, done);
    if (!error) fail("COMMIT write during core reset ended without pslverr");
    hold_minimum();

    // the core must come out idle and unconfigured, with CONFIG kept
    flush_stream();
    expect_not_ready = 1'b1;
    rst_n = 1'b1;
    $display("ctu_tb: rst_n released at cycle %0d", cycle);
    apb_transfer(1'b0, REG_STATUS, 32'h0, status, error, done);
    if (!error) fail("STATUS read with its setup phase in the first pclk cycle after rst_n rose ended without pslverr");
    read_status(status);
    if (status[3:0] !== 4'b0000 || status[STATUS_IDLE] !== 1'b1 || status[9:8] !== 2'b00) begin
      fail($sformatf("STATUS %h after a core reset in reverse traffic, expected idle alone (010)", status));
    end
    apb_read(REG_CONFIG, data);
    if (data[1:0] !== 2'b01) fail($sformatf("CONFIG %h after a core reset, written 1", data));
    core_cycles(40);
    expect_not_ready = 1'b0;

    // reverse blocks after the reset, from block 0 again
    commit(1'b1, 0, 0);
    foreach (blocks[i]) enqueue(1'b1, blocks[i]);
    drain("reverse traffic after core reset");
    read_status(status);
    if (status[STATUS_IDLE] !== 1'b1 || status[STATUS_PROTOCOL] !== 1'b0) begin
      fail($sformatf("STATUS %h after reverse traffic", status));
    end
  endtask

  task automatic test_reset_apb();
    logic [31:0] status;
    logic [31:0] data;
    bit error;
    bit done;
    int blocks [$];

    load_case("release");
    scan_clock_func = 1'b1;
    start_up();
    load_schema(0, 0);
    commit(1'b0, 0, 0);
    void'(blocks_of_schema(0, blocks));
    apb_write(REG_CONFIG, 32'h3);
    apb_write(SCHEMA_BASE + 12'(8 * 130), 32'h5A5A_5A5A);
    enqueue(1'b0, blocks[0]);
    drain("block before the APB reset");
    out_ready_percent = 70;
    foreach (blocks[i]) enqueue(1'b0, blocks[i]);
    wait_rows(rows_accepted + 128 + 30);

    // APB reset during a STATUS read, a fraction of a cycle after a pclk edge
    fork
      apb_transfer(1'b0, REG_STATUS, 32'h0, data, error, done);
      begin
        @(posedge pclk);
        quiet_pclk_point();
        presetn = 1'b0;
        $display("ctu_tb: presetn asserted at cycle %0d", cycle);
      end
    join
    if (done) $display("ctu_tb: the STATUS read ended before the APB reset");
    repeat (4) @(posedge pclk);
    repeat (10) @(posedge clk);
    quiet_pclk_point();
    presetn = 1'b1;
    holding_known = 1'b0;
    $display("ctu_tb: presetn released at cycle %0d", cycle);

    // the first access after release
    apb_read(REG_CONFIG, data);
    if (data[1:0] !== 2'b00) fail($sformatf("CONFIG %h after APB reset", data));
    read_status(status);
    if (status[STATUS_CONFIGURED] !== 1'b1 || status[STATUS_BANK] !== 1'b0 || status[STATUS_MODE] !== 1'b0) begin
      fail($sformatf("STATUS %h after APB reset: the core configuration changed", status));
    end

    // the holding register was cleared
    apb_write(SCHEMA_BASE + 12'(8 * 130 + 4), 32'h1234_5678);
    apb_read(SCHEMA_BASE + 12'(8 * 130), data);
    if (data !== 32'h0) fail($sformatf("entry 130 lower half %h: the holding register survived the APB reset", data));
    shadow[130] = 64'h1234_5678_0000_0000;
    shadow_known[130] = 1'b1;
    holding = '0;
    holding_known = 1'b1;
    drain("traffic across the APB reset");
    test_mode_access();
  endtask

  // an ID or CONFIG access in test mode, which must end without wait states
  task automatic test_mode_read(string what, logic [11:0] address, logic [31:0] want, logic [31:0] mask);
    logic [31:0] data;

    apb_read(address, data);
    if (((data ^ want) & mask) != 0) fail($sformatf("test mode: %s reads %h, expected %h", what, data, want));
    if (apb_last_cycles != 2) fail($sformatf("test mode: %s took %0d wait states", what, apb_last_cycles - 2));
  endtask

  // both domains on scan_clk with the reset synchronizers bypassed, and no traffic
  task automatic test_mode_access();
    logic [31:0] data;
    logic [31:0] status;

    // stop pclk low and hand its edges to scan_clk
    scan_clock_func = 1'b0;
    repeat (2) @(posedge pclk);
    scan_clk = 1'b0;
    @(negedge pclk);
    #500;
    test_mode = 1'b1;
    $display("ctu_tb: test mode from cycle %0d", cycle);

    // reset both domains on scan_clk
    @(posedge scan_clk);
    #2000;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (8) @(posedge scan_clk);
    #2000;
    rst_n = 1'b1;
    presetn = 1'b1;
    holding_known = 1'b0;
    expect_not_ready = 1'b1;

    // The synchronizers are bypassed, so the first access after release already
    // finds the APB side out of reset.
    test_mode_read("ID", REG_ID, {24'h5CC7A0, 8'(LANES)}, 32'hFFFF_FF0F);
    apb_write(REG_CONFIG, 32'h3);
    if (apb_last_cycles != 2) fail($sformatf("test mode: CONFIG write took %0d wait states", apb_last_cycles - 2));
    test_mode_read("CONFIG", REG_CONFIG, 32'h3, 32'h3);

    // read the core registers, which cross on the same clock
    read_status(status);
    if (status[STATUS_CONFIGURED] || status[STATUS_BUSY] || status[STATUS_FRAMING] || status[STATUS_PROTOCOL]) begin
      fail($sformatf("test mode: STATUS %h after reset", status));
    end
    apb_read(SCHEMA_BASE + 12'(8 * 130 + 4), data);
    if (data !== shadow[130][63:32]) fail($sformatf("test mode: entry 130 upper half %h, written %h", data, shadow[130][63:32]));
    write_entry(131, 64'h0BAD_CAFE_1357_9BDF);
    apb_read(SCHEMA_BASE + 12'(8 * 131), data);
    if (data !== 32'h1357_9BDF) fail($sformatf("test mode: entry 131 lower half %h", data));
    apb_read(SCHEMA_BASE + 12'(8 * 131 + 4), data);
    if (data !== 32'h0BAD_CAFE) fail($sformatf("test mode: entry 131 upper half %h", data));
    $display("ctu_tb: test mode accesses done at cycle %0d", cycle);

    // return to func mode through a reset
    rst_n = 1'b0;
    presetn = 1'b0;
    @(negedge scan_clk);
    #500;
    test_mode = 1'b0;
    hold_minimum();
    rst_n = 1'b1;
    presetn = 1'b1;
    holding_known = 1'b0;
    repeat (4) @(posedge pclk);
    core_cycles(8);
    apb_read(REG_CONFIG, data);
    if (data[1:0] !== 2'b00) fail($sformatf("CONFIG %h after leaving test mode", data));
    apb_read(SCHEMA_BASE + 12'(8 * 131 + 4), data);
    if (data !== 32'h0BAD_CAFE) fail($sformatf("entry 131 upper half %h after leaving test mode", data));
    $display("ctu_tb: func mode again at cycle %0d", cycle);
  endtask

  // minimum-length resets in every cycle of a transfer that crosses to the core (R4)
  task automatic test_reset_minimum();
    logic [31:0] data;
    logic [31:0] first;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] status;
    bit error;
    bit done;
    int length;
    int entry;
    bit core_reset;
    bit apb_reset;
    logic [31:0] unused;
    bit cut_error;
    bit cut_done;
    string names [3];

    names[0] = "rst_n";
    names[1] = "presetn";
    names[2] = "both";

    // from a random state, both resets together at their minimum length from power-up
    hold_minimum();
    rst_n = 1'b1;
    presetn = 1'b1;
    holding_known = 1'b0;
    checks_on = 1'b1;
    expect_not_ready = 1'b1;
    apb_read(REG_ID, data);
    if (data[31:8] !== 24'h5CC7A0) fail($sformatf("ID %h after reset from a random state", data));
    if (apb_last_cycles != 3) fail($sformatf("ID read in the first pclk cycle after presetn rose took %0d wait states, not 1",
                                             apb_last_cycles - 2));
    apb_read(REG_CONFIG, data);
    if (data[1:0] !== 2'b00) fail($sformatf("CONFIG %h after reset from a random state", data));
    read_status(status);
    if (status[STATUS_CONFIGURED] || status[STATUS_BUSY] || status[STATUS_FRAMING] || status[STATUS_PROTOCOL]) begin
      fail($sformatf("STATUS %h after reset from a random state", status));
    end
    if (status[STATUS_IDLE] !== 1'b1) fail($sformatf("STATUS %h after reset from a random state shows a block in flight", status));

    // length of an undisturbed crossing write
    apb_write(SCHEMA_BASE + 12'(8 * 250), 32'h0);
    apb_write(SCHEMA_BASE + 12'(8 * 250 + 4), 32'h0);
    length = apb_last_cycles;
    $display("ctu_tb: a schema write takes %0d pclk cycles", length);

    for (int variant = 0; variant < 3; variant++) begin
      core_reset = (variant != 1);
      apb_reset = (variant != 0);
      for (int at = 0; at <= length; at++) begin
        entry = 240 + (at % 8);
        apb_write(SCHEMA_BASE + 12'(8 * entry), 32'h0);
        old_value = 32'h1000_0000 + 32'(variant * 256 + at);
        apb_write(SCHEMA_BASE + 12'(8 * entry + 4), old_value);
        new_value = ~old_value;
        fork
          apb_transfer(1'b1, SCHEMA_BASE + 12'(8 * entry + 4), new_value, unused, cut_error, cut_done);
          begin
            repeat (at) @(posedge pclk);
            quiet_pclk_point();
            if (core_reset) rst_n = 1'b0;
            if (apb_reset) presetn = 1'b0;
            hold_minimum();
            rst_n = 1'b1;
            presetn = 1'b1;
          end
        join
        if (apb_reset) holding_known = 1'b0;
        if (variant == 0 && at == 0 && !(cut_done && cut_error)) begin
          fail("a schema write issued inside a core reset did not end with pslverr");
        end

        // an access in the first cycle after release, then a fresh write and read
        apb_transfer(1'b0, SCHEMA_BASE + 12'(8 * entry + 4), 32'h0, first, error, done);
        if (!done) fail("access after release abandoned");
        if (error && !core_reset) fail($sformatf("%s reset at cycle %0d: read after release ended with pslverr", names[variant], at));
        if (!error && first !== old_value && first !== new_value) begin
          fail($sformatf("%s reset at cycle %0d: entry %0d reads %h, written %h then %h", names[variant], at, entry, first,
                         old_value, new_value));
        end
        apb_write(SCHEMA_BASE + 12'(8 * 251 + 4), 32'(at + 100 * variant));
        apb_read(SCHEMA_BASE + 12'(8 * 251 + 4), data);
        if (data !== 32'(at + 100 * variant)) fail($sformatf("%s reset at cycle %0d: fresh write reads back %h", names[variant], at, data));
        apb_read(SCHEMA_BASE + 12'(8 * entry + 4), data);
        if (data !== old_value && data !== new_value) fail($sformatf("%s reset at cycle %0d: entry reads %h", names[variant], at, data));
        if (!error && data !== first) fail($sformatf("%s reset at cycle %0d: entry changed from %h to %h after release", names[variant], at, first, data));
        if (variant == 0 && at == 0 && data !== old_value) fail($sformatf("a write refused in reset took effect: entry %0d reads %h", entry, data));
        read_status(status);
        if (core_reset && status[STATUS_CONFIGURED]) fail($sformatf("%s reset: STATUS %h", names[variant], status));
        if (apb_reset) begin
          apb_read(REG_CONFIG, data);
          if (data[1:0] !== 2'b00) fail($sformatf("%s reset: CONFIG %h", names[variant], data));
        end
      end
      $display("ctu_tb: %s at minimum length in each of %0d cycles of a crossing write", names[variant], length + 1);
    end
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    for (int e = 0; e < 256; e++) shadow_known[e] = 1'b0;
    $display("ctu_tb: test %s, clk period %0d ps", test_name, period_ps);
    case (test_name)
      "workload": test_workload();
      "forward": test_forward();
      "stall": test_stall();
      "reverse": test_reverse();
      "roundtrip": test_roundtrip();
      "errors": test_errors();
      "apb": test_apb();
      "commit": test_commit();
      "release": test_release();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_minimum": test_reset_minimum();
      default: abort({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
