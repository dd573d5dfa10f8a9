module toggle_sync #(
  parameter bit PRIME = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic toggle,
  output logic pulse
);

  logic synced;
  logic previous;
  logic armed;

  sync_2ff #(
    .WIDTH (1)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (toggle),
    .q     (synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous <= 1'b0;
    end else begin
      previous <= synced;
    end
  end

  // a primed detector takes the level found after its reset as the start, so
  // a source that is not reset with it gives no pulse; previous holds a sample
  // of the source from the third edge on
  if (PRIME) begin : g_prime
    logic [1:0] settle;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        settle <= '0;
      end else if (!armed) begin
        settle <= settle + 2'd1;
      end
    end

    assign armed = &settle;
  end else begin : g_plain
    assign armed = 1'b1;
  end

  // the pulse is left unregistered to save a cycle on the launch and stamp paths
  assign pulse = (synced ^ previous) & armed;

endmodule
