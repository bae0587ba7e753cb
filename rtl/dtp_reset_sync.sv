module dtp_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n_out
);

  logic meta_q;
  logic sync_q;

  // first stage only in a full synchronizer
  if (STAGES >= 2) begin : g_meta
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        meta_q <= 1'b0;
      end else begin
        meta_q <= 1'b1;
      end
    end
  end else begin : g_stage
    assign meta_q = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_q <= 1'b0;
    end else begin
      sync_q <= meta_q;
    end
  end

  assign rst_n_out = test_mode ? test_rst_n : sync_q;

endmodule
