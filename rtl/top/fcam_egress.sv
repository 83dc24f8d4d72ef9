module fcam_egress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       merged_valid,
  input  logic [3:0]       merged_hit,
  input  logic [3:0][14:0] merged_index,
  input  logic [3:0][63:0] merged_data,
  output logic [3:0]       result_valid,
  output logic [3:0]       result_hit,
  output logic [3:0][14:0] result_index,
  output logic [3:0][63:0] result_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= '0;
      result_hit <= '0;
    end else begin
      result_valid <= merged_valid;
      result_hit <= merged_hit;
    end
  end

  always_ff @(posedge clk) begin
    result_index <= merged_index;
    result_data <= merged_data;
  end

endmodule
