// Deepest fill of a skid buffer over a run, and for the staging whether a restart
// marker arrived behind a compressed beat held by a full SRAM
module pce_depth_probe #(
  parameter int unsigned DEPTH = 4
) (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] count,
  input logic       marker_behind
);

  int deepest = 0;
  int markers_behind = 0;

  always @(posedge clk)
    if (rst_n === 1'b1) begin
      if (int'(count) > deepest)
        deepest = int'(count);
      if (marker_behind === 1'b1)
        markers_behind++;
    end

  final $display("DEPTH %m %0d of %0d, %0d markers behind a held beat", deepest, DEPTH, markers_behind);

endmodule

bind pce_staging pce_depth_probe #(.DEPTH(5)) u_depth_probe (
  .clk(clk), .rst_n(rst_n), .count(skid_count),
  .marker_behind(frm_valid && frm_restart && head_compressed && used == 9'd256));

bind pce_fill_control pce_depth_probe #(.DEPTH(4)) u_depth_probe (
  .clk(clk), .rst_n(rst_n), .count(skid_count_q), .marker_behind(1'b0));
