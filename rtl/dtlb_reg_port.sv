// Four-phase register port on reg_clk and its crossing into the core clock.
module dtlb_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,          // synchronous, register domain
  input  logic        clk,
  input  logic        rst_n,              // synchronous, core domain
  input  logic        core_busy,          // core reset or initialization: perform nothing

  // PINS
  input  logic        rg_req,
  input  logic        rg_we,
  input  logic [7:0]  rg_addr,
  input  logic [31:0] rg_wdata,
  output logic        rg_ack,
  output logic [31:0] rg_rdata,

  // CORE SIDE
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // REGISTER CLOCK SIDE
  logic        request_pin;        // rg_req registered
  logic        request_forward;    // request towards the core
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic        request_rise;
  logic        ack_synced;
  logic        ack_rise;

  // CORE CLOCK SIDE
  logic        request_synced;
  logic        access_pending;
  logic        access_capture;
  logic        core_ack;
  logic [31:0] core_rdata;

  // REQUEST PIN
  assign request_rise = reg_rst_n && rg_req && !request_pin;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_pin <= 1'b0;
    end else begin
      request_pin <= rg_req;
    end
  end

  // Loaded only on a new request and never reset, so they stay stable while the core samples them.
  always_ff @(posedge reg_clk) begin
    if (request_rise) begin
      request_write <= rg_we;
      request_addr <= rg_addr;
      request_wdata <= rg_wdata;
    end
  end

  // HANDSHAKE, REGISTER CLOCK
  // A request goes to the core only while the synchronized ack is low, so an ack left over
  // from before a register-port reset can never answer it.
  assign ack_rise = request_forward && ack_synced && !rg_ack;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_forward <= 1'b0;
      rg_ack <= 1'b0;
    end else begin
      if (!request_pin) begin
        request_forward <= 1'b0;
      end else if (!ack_synced && !rg_ack) begin
        request_forward <= 1'b1;
      end

      if (ack_rise) begin
        rg_ack <= 1'b1;
      end else if (!ack_synced) begin
        rg_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (ack_rise) begin
      rg_rdata <= core_rdata;
    end
  end

  dtlb_sync u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (ack_synced)
  );

  // HANDSHAKE, CORE CLOCK
  dtlb_sync u_req_sync (
    .clk (clk),
    .d   (request_forward),
    .q   (request_synced)
  );

  assign access_capture = request_synced && !access_pending && !core_ack;
  assign access_valid = access_pending && request_synced && rst_n && !core_busy;

  // The core reset leaves this state alone, so a started handshake is finished and a pending
  // access is performed once the core is ready. It returns to idle whenever the request is low.
  always_ff @(posedge clk) begin
    if (!request_synced) begin
      access_pending <= 1'b0;
      core_ack <= 1'b0;
    end else if (access_capture) begin
      access_pending <= 1'b1;
    end else if (access_valid) begin
      access_pending <= 1'b0;
      core_ack <= 1'b1;
    end
  end

  // ACCESS CAPTURE
  always_ff @(posedge clk) begin
    if (access_capture) begin
      access_write <= request_write;
      access_addr <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  // READ DATA, HELD WHILE ACK IS HIGH
  always_ff @(posedge clk) begin
    if (access_valid) begin
      core_rdata <= access_rdata;
    end
  end

endmodule
