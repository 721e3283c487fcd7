// APB staging proof harness
module config_mode (
  input logic        clk,
  input logic        rst_n,
  input logic        psel,
  input logic        penable,
  input logic        pwrite,
  input logic [11:0] paddr,
  input logic [31:0] pwdata,
  input logic        core_alive,
  input logic        acknowledge,
  input logic [31:0] response_data
);

  // design and mutant on the same inputs
  logic [31:0] prdata [2];
  logic        pready [2];
  logic        pslverr [2];
  logic        request [2];
  logic [1:0]  request_kind [2];
  logic        request_write [2];
  logic [7:0]  request_entry [2];
  logic        request_upper [2];
  logic [63:0] request_data [2];
  logic        request_mode [2];
  logic        request_bank [2];

  ctu_apb u_design (
    .clk (clk), .rst_n (rst_n), .psel (psel), .penable (penable), .pwrite (pwrite), .paddr (paddr),
    .pwdata (pwdata), .prdata (prdata[0]), .pready (pready[0]), .pslverr (pslverr[0]),
    .core_alive (core_alive), .request (request[0]), .request_kind (request_kind[0]),
    .request_write (request_write[0]), .request_entry (request_entry[0]), .request_upper (request_upper[0]),
    .request_data (request_data[0]), .request_mode (request_mode[0]), .request_bank (request_bank[0]),
    .acknowledge (acknowledge), .response_data (response_data));

  ctu_apb_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .psel (psel), .penable (penable), .pwrite (pwrite), .paddr (paddr),
    .pwdata (pwdata), .prdata (prdata[1]), .pready (pready[1]), .pslverr (pslverr[1]),
    .core_alive (core_alive), .request (request[1]), .request_kind (request_kind[1]),
    .request_write (request_write[1]), .request_entry (request_entry[1]), .request_upper (request_upper[1]),
    .request_data (request_data[1]), .request_mode (request_mode[1]), .request_bank (request_bank[1]),
    .acknowledge (acknowledge), .response_data (response_data));

  // previous cycle of the bus
  logic        past_valid = 1'b0;
  logic        past_rst_n;
  logic        past_psel;
  logic        past_penable;
  logic        past_pready;
  logic        past_pwrite;
  logic [11:0] past_paddr;
  logic [31:0] past_pwdata;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    past_rst_n <= rst_n;
    past_psel <= psel;
    past_penable <= penable;
    past_pready <= pready[0];
    past_pwrite <= pwrite;
    past_paddr <= paddr;
    past_pwdata <= pwdata;
  end

  // APB master: a setup phase, or an access phase without pready, is followed
  // by the access phase of the same transfer
  always_comb begin
    if (!past_valid) assume (!rst_n);
    if (past_valid && past_rst_n && rst_n && past_psel && (!past_penable || !past_pready)) begin
      assume (psel && penable && pwrite == past_pwrite && paddr == past_paddr && pwdata == past_pwdata);
    end
  end

  // outputs and staged configuration agree
  always_comb begin
    if (past_valid) begin
      assert (prdata[0] == prdata[1]);
      assert (pready[0] == pready[1]);
      assert (pslverr[0] == pslverr[1]);
      assert (request[0] == request[1]);
      assert (request_kind[0] == request_kind[1]);
      assert (request_write[0] == request_write[1]);
      assert (request_entry[0] == request_entry[1]);
      assert (request_upper[0] == request_upper[1]);
      assert (request_data[0] == request_data[1]);
      assert (request_mode[0] == request_mode[1]);
      assert (request_bank[0] == request_bank[1]);
      assert (u_design.config_mode == u_mutant.config_mode);
    end
  end

  // the copies hold the same state
  always_comb begin
    if (past_valid) begin
      assert (u_design.state == u_mutant.state);
      assert (u_design.settle == u_mutant.settle);
      assert (u_design.armed == u_mutant.armed);
      assert (u_design.config_write == u_mutant.config_write);
      assert (u_design.holding_write == u_mutant.holding_write);
      assert (u_design.config_bank == u_mutant.config_bank);
      assert (u_design.holding == u_mutant.holding);
      assert (u_design.u_acknowledge_sync.first_stage == u_mutant.u_acknowledge_sync.first_stage);
      assert (u_design.acknowledge_sync == u_mutant.acknowledge_sync);
    end
  end

  // pready marks the access-end state, and a transfer stays open until it
  always_comb begin
    if (past_valid) begin
      assert (pready[0] == (u_design.state == 2'd3));
      if (rst_n && u_design.state != 2'd0) assert (psel && penable);
    end
  end

endmodule
