module guardian
  import wtts_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] threshold,
  input  logic [7:0] clear,
  input  logic       viol_valid,
  input  logic [2:0] viol_port,
  output logic [7:0] blocked,
  output logic [7:0] ev_violation,
  output logic [7:0] ev_block
);

  logic [PORTS-1:0][3:0] count;

  for (genvar p = 0; p < PORTS; p++) begin : g_port

    logic       hit;
    logic [3:0] raised;

    assign hit = viol_valid & (viol_port == 3'(p));
    assign raised = (count[p] == 4'hF) ? count[p] : count[p] + 4'd1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[p] <= '0;
        blocked[p] <= 1'b0;
        ev_violation[p] <= 1'b0;
        ev_block[p] <= 1'b0;
      end else begin
        ev_violation[p] <= hit;
        ev_block[p] <= 1'b0;
        if (clear[p]) begin
          count[p] <= '0;
          blocked[p] <= 1'b0;
        end else if (hit) begin
          count[p] <= raised;
          if (threshold != 4'd0 && raised >= threshold && !blocked[p]) begin
            blocked[p] <= 1'b1;
            ev_block[p] <= 1'b1;
          end
        end
      end
    end

  end

endmodule
