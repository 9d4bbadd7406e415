module fine_delay (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        restart,
    input  wire [2:0]  delay,
    input  wire [15:0] sample,
    input  wire        sample_valid,
    output reg  [15:0] delayed,
    output reg         delayed_valid
);

    wire [16*8-1:0] taps;

    sample_line #(
        .WIDTH(16),
        .DEPTH(7)
    ) u_line (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .restart(restart),
        .advance(sample_valid),
        .sample(sample),
        .taps(taps)
    );

    // tap select
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delayed <= 16'd0;
            delayed_valid <= 1'b0;
        end else begin
            delayed <= taps[16*delay +: 16];
            delayed_valid <= sample_valid & ~restart;
        end
    end

endmodule
