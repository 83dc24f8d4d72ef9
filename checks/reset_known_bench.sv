`timescale 1ns/1ps

module reset_known_bench;

  localparam int PORTS = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int WAIT_LIMIT = 2000;
  localparam logic [95:0] KEY = 96'h0123_4567_89ab_cdef_0f1e_2d3c;
  localparam logic [63:0] DATA = 64'h0000_00c0_ffee_0005;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic [PORTS-1:0] search_valid = '0;
  logic [PORTS-1:0] search_ready;
  logic [5:0]       search_table [PORTS];
  logic [95:0]      search_key [PORTS];
  logic [PORTS-1:0] result_valid;
  logic [PORTS-1:0] result_hit;
  logic [14:0]      result_index [PORTS];
  logic [63:0]      result_data [PORTS];

  logic        write_valid = 1'b0;
  logic        write_ready;
  logic [1:0]  write_op = '0;
  logic [2:0]  write_tile = '0;
  logic [11:0] write_addr = '0;
  logic [5:0]  write_table = '0;
  logic [95:0] write_key = '0;
  logic [95:0] write_mask = '0;
  logic [63:0] write_data = '0;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [8:0]  scan_out;

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      search_table[port] = '0;
      search_key[port] = '0;
    end
  end

  // the core clock at 1 ns, the APB clock at 10 ns and out of phase with it
  always #0.5 clk = ~clk;
  initial begin
    #0.3;
    forever #5 pclk = ~pclk;
  end

  fcam dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .search0_valid (search_valid[0]),
    .search0_ready (search_ready[0]),
    .search0_table (search_table[0]),
    .search0_key   (search_key[0]),
    .search1_valid (search_valid[1]),
    .search1_ready (search_ready[1]),
    .search1_table (search_table[1]),
    .search1_key   (search_key[1]),
    .search2_valid (search_valid[2]),
    .search2_ready (search_ready[2]),
    .search2_table (search_table[2]),
    .search2_key   (search_key[2]),
    .search3_valid (search_valid[3]),
    .search3_ready (search_ready[3]),
    .search3_table (search_table[3]),
    .search3_key   (search_key[3]),
    .write_valid   (write_valid),
    .write_ready   (write_ready),
    .write_op      (write_op),
    .write_tile    (write_tile),
    .write_addr    (write_addr),
    .write_table   (write_table),
    .write_key     (write_key),
    .write_mask    (write_mask),
    .write_data    (write_data),
    .result0_valid (result_valid[0]),
    .result0_hit   (result_hit[0]),
    .result0_index (result_index[0]),
    .result0_data  (result_data[0]),
    .result1_valid (result_valid[1]),
    .result1_hit   (result_hit[1]),
    .result1_index (result_index[1]),
    .result1_data  (result_data[1]),
    .result2_valid (result_valid[2]),
    .result2_hit   (result_hit[2]),
    .result2_index (result_index[2]),
    .result2_data  (result_data[2]),
    .result3_valid (result_valid[3]),
    .result3_hit   (result_hit[3]),
    .result3_index (result_index[3]),
    .result3_data  (result_data[3]),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (9'b0),
    .scan_out      (scan_out)
  );

  // control outputs, sampled between edges of the core clock
  bit checking = 1'b0;
  int checked = 0;
  int unknown = 0;

  task automatic note_unknown(string name, logic value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20)
        $display("UNKNOWN %0t %s=%b", $time, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      for (int port = 0; port < PORTS; port++) begin
        note_unknown($sformatf("search%0d_ready", port), search_ready[port]);
        note_unknown($sformatf("result%0d_valid", port), result_valid[port]);
        note_unknown($sformatf("result%0d_hit", port), result_hit[port]);
      end
      note_unknown("write_ready", write_ready);
      note_unknown("apb_pready", apb_pready);
      note_unknown("apb_pslverr", apb_pslverr);
    end
  end

  // results
  int results = 0;
  int hits = 0;

  always @(posedge clk) begin
    if (checking) begin
      for (int port = 0; port < PORTS; port++) begin
        if (result_valid[port] === 1'b1) begin
          results++;
          if (result_hit[port] === 1'b1) begin
            hits++;
            $display("HIT %0t port %0d index 0x%0h data 0x%0h", $time, port, result_index[port], result_data[port]);
          end
        end
      end
    end
  end

  // transfers, each given up after a bounded wait so that a stuck handshake still ends the run
  int transfers = 0;
  int refused = 0;
  int stalls = 0;

  task automatic stall(string what);
    stalls++;
    $display("STALL %0t %s", $time, what);
  endtask

  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] value, output logic [31:0] data);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= value;
    @(posedge pclk);
    apb_penable <= 1'b1;
    for (int waited = 0; waited < WAIT_LIMIT / 10; waited++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1)
        break;
    end
    if (apb_pready !== 1'b1)
      stall($sformatf("APB access to 0x%03h", address));
    data = apb_prdata;
    transfers++;
    refused += apb_pslverr === 1'b1;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    $display("APB %s 0x%03h: data 0x%08h pslverr %b", write ? "write" : "read", address, data, apb_pslverr);
  endtask

  task automatic search(input int port, input logic [5:0] table_id, input logic [95:0] key);
    @(posedge clk);
    search_valid[port] <= 1'b1;
    search_table[port] <= table_id;
    search_key[port] <= key;
    for (int waited = 0; waited < WAIT_LIMIT; waited++) begin
      @(posedge clk);
      if (search_ready[port] === 1'b1)
        break;
    end
    if (search_ready[port] !== 1'b1)
      stall($sformatf("search on port %0d", port));
    search_valid[port] <= 1'b0;
  endtask

  task automatic write(input logic [2:0] tile, input logic [11:0] address, input logic [5:0] table_id,
                       input logic [95:0] key, input logic [63:0] data);
    @(posedge clk);
    write_valid <= 1'b1;
    write_op <= 2'd0;
    write_tile <= tile;
    write_addr <= address;
    write_table <= table_id;
    write_key <= key;
    write_mask <= '1;
    write_data <= data;
    for (int waited = 0; waited < WAIT_LIMIT; waited++) begin
      @(posedge clk);
      if (write_ready === 1'b1)
        break;
    end
    if (write_ready !== 1'b1)
      stall("write");
    write_valid <= 1'b0;
  endtask

  logic [31:0] read_data;
  logic [31:0] status;

  initial begin
    repeat (6) @(posedge pclk);
    #2.1 rst_n = 1'b1;
    #3.7 presetn = 1'b1;

    // both synchronizers have released after four edges of their own clock
    repeat (5) @(posedge pclk);
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    apb(1'b0, 12'h000, '0, read_data);
    apb(1'b0, 12'h004, '0, status);
    apb(1'b1, 12'h104, 32'h8000_0001, read_data);
    apb(1'b1, 12'h000, 32'h1, read_data);
    apb(1'b0, 12'h104, '0, read_data);
    for (int port = 0; port < PORTS; port++)
      search(port, 6'd1, KEY ^ 96'(port));
    write(3'd0, 12'd5, 6'd1, KEY, DATA);
    search(2, 6'd1, KEY);
    repeat (IDLE_CYCLES) @(posedge clk);

    $display("KNOWN checked %0d unknown %0d results %0d hits %0d transfers %0d refused %0d stalls %0d status 0x%0h",
             checked, unknown, results, hits, transfers, refused, stalls, status);
    $finish;
  end

endmodule
