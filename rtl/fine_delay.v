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

    // history[16i+15:16i] holds the sample i+1 accepted samples back
    reg  [16*7-1:0] history;
    wire [16*8-1:0] taps = {history, sample};
    wire            history_clk;

    clock_gate u_clock_gate (
        .clk(clk),
        .enable(sample_valid | restart),
        .test_enable(scan_en),
        .gated_clk(history_clk)
    );

    always @(posedge history_clk or negedge rst_n) begin
        if (!rst_n) begin
            history <= {16*7{1'b0}};
        end else if (restart) begin
            history <= {16*7{1'b0}};
        end else begin
            history <= taps[16*7-1:0];
        end
    end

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
