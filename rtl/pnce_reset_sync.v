// Reset synchroniser

module pnce_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg meta_n;
    reg stable_n;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            meta_n <= 1'b0;
            stable_n <= 1'b0;
        end else begin
            meta_n <= 1'b1;
            stable_n <= meta_n;
        end
    end

    assign rst_out_n = test_mode ? rst_in_n : stable_n;

endmodule
