module sample_capture (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        restart,
    input  wire        ready,
    input  wire [79:0] fe_sample,
    input  wire        fe_sample_valid,
    output reg  [79:0] sample,
    output reg         sample_valid
);

    // port registers, placed beside the west pins
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample <= 80'd0;
            sample_valid <= 1'b0;
        end else begin
            sample <= fe_sample;
            sample_valid <= fe_sample_valid & ready & ~restart;
        end
    end

endmodule
