// Reset synchronizer: asserts at once, releases after STAGES clock edges.
module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [STAGES-1:0] chain;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      chain <= '0;
    end else begin
      chain <= {chain[STAGES-2:0], 1'b1};
    end
  end

  // Scan shift holds every synchronized reset released, so shifting never clears the chains.
  assign rst_out_n = chain[STAGES-1] | scan_mode;

endmodule
