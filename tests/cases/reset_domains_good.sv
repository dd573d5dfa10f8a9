module reset_domains_good (
  input  logic clk_a,
  input  logic rst_a_n,
  input  logic clk_b,
  input  logic rst_b_n,
  input  logic test_mode,
  input  logic start,
  output logic seen,
  output logic up,
  output logic echo
);

  logic a_rst_n;
  logic link_rst_n;
  logic link_a_rst_n;
  logic link_b_rst_n;

  assign link_rst_n = rst_a_n & rst_b_n;

  reset_sync u_a_rst_sync (
    .clk       (clk_a),
    .rst_in_n  (rst_a_n),
    .test_mode (test_mode),
    .rst_out_n (a_rst_n)
  );

  reset_sync u_link_a_rst_sync (
    .clk       (clk_a),
    .rst_in_n  (link_rst_n),
    .test_mode (test_mode),
    .rst_out_n (link_a_rst_n)
  );

  reset_sync u_link_b_rst_sync (
    .clk       (clk_b),
    .rst_in_n  (link_rst_n),
    .test_mode (test_mode),
    .rst_out_n (link_b_rst_n)
  );

  // link side
  logic link_flag;
  logic far_flag;

  always_ff @(posedge clk_a or negedge link_a_rst_n) begin
    if (!link_a_rst_n) begin
      link_flag <= 1'b0;
    end else begin
      link_flag <= start;
    end
  end

  always_ff @(posedge clk_b or negedge link_b_rst_n) begin
    if (!link_b_rst_n) begin
      far_flag <= 1'b0;
    end else begin
      far_flag <= ~far_flag;
    end
  end

  // a side reads the link side through synchronizers of its own reset
  logic link_seen;
  logic link_up;
  logic far_seen;

  sync_2ff u_link_sync (
    .clk   (clk_a),
    .rst_n (a_rst_n),
    .d     (link_flag),
    .q     (link_seen)
  );

  sync_2ff u_up_sync (
    .clk   (clk_a),
    .rst_n (a_rst_n),
    .d     (link_a_rst_n),
    .q     (link_up)
  );

  always_ff @(posedge clk_a or negedge a_rst_n) begin
    if (!a_rst_n) begin
      seen <= 1'b0;
      up <= 1'b0;
    end else begin
      seen <= link_seen;
      up <= link_up;
    end
  end

  sync_2ff u_far_sync (
    .clk   (clk_a),
    .rst_n (link_a_rst_n),
    .d     (far_flag),
    .q     (far_seen)
  );

  always_ff @(posedge clk_a or negedge link_a_rst_n) begin
    if (!link_a_rst_n) begin
      echo <= 1'b0;
    end else begin
      echo <= far_seen;
    end
  end

endmodule
