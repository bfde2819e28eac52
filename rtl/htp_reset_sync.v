// Reset synchronizer: asserts at once, releases after two clock edges
module htp_reset_sync (
    input  clk,
    input  reset_n,
    input  test_mode,
    output reset_sync_n
);

    reg sync_stage1;
    reg sync_stage2;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sync_stage1 <= 1'b0;
            sync_stage2 <= 1'b0;
        end else begin
            sync_stage1 <= 1'b1;
            sync_stage2 <= sync_stage1;
        end
    end

    // In test mode the port drives the clears directly, so shifted data never
    // reaches an asynchronous clear.
    assign reset_sync_n = test_mode ? reset_n : sync_stage2;

endmodule
