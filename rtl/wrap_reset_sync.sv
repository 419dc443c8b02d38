// Reset synchronizer wrapper with test bypass
module wrap_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic soft_clear,
    input  logic test_mode,
    output logic rst_out_n
);

    logic stage1;
    logic stage2;

    // Keep the first stage apart: synthesis would otherwise merge the first stages of two
    // synchronizers that share a clock and a reset into one flip-flop feeding both
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
        end
    end

    // assert at once, release on the second edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2 <= 1'b0;
        end else begin
            stage2 <= stage1 & ~soft_clear;
        end
    end

    // Test mode passes the pad reset straight through, so that a shifted zero never
    // resets a chain and the soft clear is blocked. The bypass is a library mux, so that
    // timing analysis sees the unselected input blocked in every mode.
    sg13g2_mux2_1 bypass (
        .A0 (stage2),
        .A1 (rst_n),
        .S  (test_mode),
        .X  (rst_out_n)
    );

endmodule
