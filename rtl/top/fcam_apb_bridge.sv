module fcam_apb_bridge (
  input  logic        pclk,
  input  logic        pclk_early_reset_n,
  input  logic        pclk_reset_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        clk_early_reset_n,
  input  logic        clk_reset_n,
  input  logic        core_early_reset_n,
  input  logic        core_reset_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  logic        request;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        start;
  logic        complete;
  logic [9:0]  held_address;
  logic        held_write;
  logic [31:0] held_wdata;
  logic [31:0] response_data;
  logic        response_error;

  // pclk half
  assign start = apb_psel & apb_penable & !request & !acknowledge_sync & !apb_pready;
  assign complete = request & acknowledge_sync;

  always_ff @(posedge pclk) begin
    if (!pclk_reset_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (complete) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (start) begin
      held_address <= apb_paddr[11:2];
      held_write <= apb_pwrite;
      held_wdata <= apb_pwdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (!pclk_early_reset_n) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= complete;
    end
  end

  always_ff @(posedge pclk) begin
    if (!pclk_reset_n) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else if (complete) begin
      apb_prdata <= response_data;
      apb_pslverr <= response_error;
    end
  end

  fcam_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // clk half
  fcam_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  logic waiting;
  logic captured;
  logic capture;
  logic take;
  logic core_in_reset;
  logic finish;
  logic refuse;

  // address and data cross into clk flops before any decoding, while the request holds them stable
  assign capture = request_sync & !acknowledge & !waiting & !captured & clk_early_reset_n;

  always_ff @(posedge clk) begin
    if (capture) begin
      access_write <= held_write;
      access_address <= held_address;
      access_wdata <= held_wdata;
    end
  end

  assign take = captured & clk_early_reset_n;
  assign core_in_reset = !core_early_reset_n | !core_reset_n;
  assign access_valid = take & !core_in_reset;

  // an access that meets a core reset ends with an error, since the reset undoes it
  assign refuse = (take | waiting) & core_in_reset;
  assign finish = (take | waiting) & (core_in_reset | access_done);

  // acknowledge leaves reset high, so a request left from before the reset is not taken
  always_ff @(posedge clk) begin
    if (!clk_reset_n) begin
      acknowledge <= 1'b1;
      captured <= 1'b0;
      waiting <= 1'b0;
    end else begin
      if (finish) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
      captured <= capture;
      waiting <= (take | waiting) & !finish;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      response_data <= refuse ? 32'd0 : access_rdata;
      response_error <= refuse | access_error;
    end
  end

endmodule
