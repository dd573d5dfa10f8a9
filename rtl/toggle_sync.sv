module toggle_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic toggle,
  output logic pulse
);

  logic synced;
  logic previous;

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

  // the pulse is left unregistered to save a cycle on the launch and stamp paths
  assign pulse = synced ^ previous;

endmodule
