module fcam_arbiter #(
  parameter int TILES = 6
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [3:0]                    head_valid,
  input  logic [3:0][5:0]               head_table,
  input  logic [3:0][95:0]              head_key,
  input  logic [3:0][TILES-1:0]         head_mask,
  input  logic [3:0][1:0]               head_earlier_writes,
  input  logic [3:0]                    head_beside,
  input  logic [3:0]                    head_beside_next,
  input  logic [3:0]                    second_valid,
  input  logic [3:0][TILES-1:0]         second_mask,
  input  logic [3:0]                    second_first,
  output logic [3:0]                    search_issue,

  input  logic [1:0]                    write_count,
  input  logic [TILES-1:0]              write_head_tiles,
  input  logic [TILES-1:0]              write_second_tiles,
  output logic                          write_issue,

  output logic [3:0]                    issue_valid,
  output logic [3:0][5:0]               issue_table,
  output logic [3:0][95:0]              issue_key,
  output logic [TILES-1:0][3:0]         issue_tile_select,
  output logic [TILES-1:0]              search_in_flight
);

  // issue edge to the result register edge
  localparam logic [3:0] FLIGHT_CYCLES = 4'd10;

  logic                  port_order;
  logic [3:0]            write_blocked_hard;
  logic [3:0]            write_pair_candidate;
  logic                  write_issue_base;
  logic [3:0]            head_hits_write;
  logic [3:0]            head_hits_second_write;
  logic                  overlap_01;
  logic                  overlap_02;
  logic                  overlap_03;
  logic                  overlap_12;
  logic                  overlap_13;
  logic                  overlap_23;
  logic [1:0][3:0]       case_issue;

  // port priority: 0 gives 0,1,2,3 and 1 gives 1,0,2,3
  // a register held at 0 in A0, so that synthesis keeps the selects and stepping B1 can make it toggle in metal
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_order <= 1'b0;
    end
  end

  // head write against searches ordered before it
  for (genvar p = 0; p < 4; p++) begin : g_write_check
    assign head_hits_write[p] = |(head_mask[p] & write_head_tiles);
    assign head_hits_second_write[p] = |(head_mask[p] & write_second_tiles);
    assign write_blocked_hard[p] = (second_valid[p] & second_first[p] & (|(second_mask[p] & write_head_tiles)))
                                 | (head_valid[p] & (head_earlier_writes[p] == 2'd0) & !head_beside_next[p] & head_hits_write[p]);
    assign write_pair_candidate[p] = head_valid[p] & (head_earlier_writes[p] == 2'd0) & head_beside_next[p] & head_hits_write[p];
  end

  assign write_issue_base = (write_count != 2'd0) & !(|write_blocked_hard) & !(|write_pair_candidate);

  // searches against writes ordered before them
  // the grants are formed for both outcomes of the head write, which is known only late, and picked at the end
  assign overlap_01 = |(head_mask[0] & head_mask[1]);
  assign overlap_02 = |(head_mask[0] & head_mask[2]);
  assign overlap_03 = |(head_mask[0] & head_mask[3]);
  assign overlap_12 = |(head_mask[1] & head_mask[2]);
  assign overlap_13 = |(head_mask[1] & head_mask[3]);
  assign overlap_23 = |(head_mask[2] & head_mask[3]);

  for (genvar w = 0; w < 2; w++) begin : g_case
    logic [3:0] eligible;
    logic       first_win;
    logic       second_win;
    logic       third_win;
    logic       fourth_win;

    for (genvar p = 0; p < 4; p++) begin : g_eligible
      logic paired;

      assign paired = (w == 1) & (head_earlier_writes[p] == 2'd1) & head_beside[p];
      assign eligible[p] = head_valid[p]
                         & !((head_earlier_writes[p] != 2'd0) & head_hits_write[p] & !paired)
                         & !((head_earlier_writes[p] == 2'd2) & head_hits_second_write[p]);
    end

    // lowest port first, ports 0 and 1 swapped by port_order
    assign first_win = port_order ? eligible[1] : eligible[0];
    assign second_win = (port_order ? eligible[0] : eligible[1]) & !(first_win & overlap_01);
    assign third_win = eligible[2]
                     & !(eligible[0] & overlap_02 & !(port_order & eligible[1] & overlap_01))
                     & !(eligible[1] & overlap_12 & !(!port_order & eligible[0] & overlap_01));
    assign fourth_win = eligible[3]
                      & !(case_issue[w][0] & overlap_03)
                      & !(case_issue[w][1] & overlap_13)
                      & !(third_win & overlap_23);

    assign case_issue[w][0] = port_order ? second_win : first_win;
    assign case_issue[w][1] = port_order ? first_win : second_win;
    assign case_issue[w][2] = third_win;
    assign case_issue[w][3] = fourth_win;
  end

  assign search_issue = write_issue_base ? case_issue[1] : case_issue[0];

  // a paired search issues with the write accepted beside it
  assign write_issue = (write_count != 2'd0)
                     & !(|write_blocked_hard)
                     & !(|(write_pair_candidate & ~search_issue));

  // issue register, one port select per tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= '0;
      issue_tile_select <= '0;
    end else begin
      issue_valid <= search_issue;
      for (int t = 0; t < TILES; t++) begin
        for (int p = 0; p < 4; p++) begin
          issue_tile_select[t][p] <= search_issue[p] & head_mask[p][t];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_table <= head_table;
    issue_key <= head_key;
  end

  // searches between issue and result, for the tile mode check
  for (genvar t = 0; t < TILES; t++) begin : g_flight
    logic [3:0] remaining;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        remaining <= 4'd0;
      end else if (|issue_tile_select[t]) begin
        remaining <= FLIGHT_CYCLES - 4'd1;
      end else if (remaining != 4'd0) begin
        remaining <= remaining - 4'd1;
      end
    end

    assign search_in_flight[t] = (|issue_tile_select[t]) | (remaining != 4'd0);
  end

endmodule
