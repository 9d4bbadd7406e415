module reset_combiner (
    input  wire clk,
    input  wire first_n,
    input  wire second_n,
    input  wire scan_mode,
    output wire rst_n
);

    // held in reset only while both inputs are
    // the pair is sampled on clk rather than gated onto clear pins, because one input rising
    // as the other falls would leave a runt there that can clear part of a held bus. the two
    // stages also resolve the asynchronous assertion of either input.
    wire either_running = first_n | second_n;
    reg  stage1;
    reg  stage2;

    always @(posedge clk) begin
        stage1 <= either_running;
        stage2 <= stage1;
    end

    // the tester drives the resets directly in scan mode
    assign rst_n = scan_mode ? either_running : stage2;

endmodule
