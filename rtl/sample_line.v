module sample_line #(
    parameter WIDTH = 16,
    parameter DEPTH = 1
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     scan_en,
    input  wire                     restart,
    input  wire                     advance,
    input  wire [WIDTH-1:0]         sample,
    output wire [WIDTH*(DEPTH+1)-1:0] taps
);

    // tap i is the sample i accepted samples back, tap 0 the input itself
    generate
        if (DEPTH > 0) begin : line
            reg  [WIDTH*DEPTH-1:0] history;
            wire                   line_clk;

            clock_gate u_clock_gate (
                .clk(clk),
                .enable(advance | restart),
                .test_enable(scan_en),
                .gated_clk(line_clk)
            );

            always @(posedge line_clk or negedge rst_n) begin
                if (!rst_n)
                    history <= {WIDTH*DEPTH{1'b0}};
                else if (restart)
                    history <= {WIDTH*DEPTH{1'b0}};
                else
                    history <= taps[WIDTH*DEPTH-1:0];
            end

            assign taps = {history, sample};
        end else begin : no_line
            assign taps = sample;
        end
    endgenerate

endmodule
