module average_proof #(
    parameter WIDTH = 9,
    parameter FRACTION = 15,
    parameter K_SELECT = 0
) (
    input wire             clk,
    input wire             restart,
    input wire [WIDTH-1:0] sample,
    input wire             sample_valid
);

    localparam integer K = 7 + K_SELECT;

    wire [23:0] state;

    average #(
        .WIDTH(WIDTH),
        .FRACTION(FRACTION)
    ) dut (
        .clk(clk),
        .rst_n(1'b1),
        .scan_en(1'b0),
        .restart(restart),
        .k_select(K_SELECT[2:0]),
        .sample(sample),
        .sample_valid(sample_valid),
        .state(state)
    );

    // state and input register one cycle back
    reg             started = 1'b0;
    reg [23:0]      last_state;
    reg [WIDTH-1:0] last_x;
    reg             last_restart;

    always @(posedge clk) begin
        started <= 1'b1;
        last_state <= state;
        last_x <= dut.x;
        last_restart <= restart;
    end

    // specified update at full width
    wire signed [31:0] state_wide = $signed(last_state);
    wire signed [31:0] x_wide = $signed(last_x);
    wire signed [31:0] x_scaled = x_wide <<< FRACTION;
    wire signed [31:0] step = (x_scaled - state_wide) >>> K;
    wire signed [31:0] unsaturated = state_wide + step;
    wire               above = unsaturated > 32'sd8388607;
    wire               below = unsaturated < -32'sd8388608;
    wire [23:0]        expected = above ? 24'h7fffff : below ? 24'h800000 : unsaturated[23:0];

    // the loop's copy of k holds the static setting
    always @* begin
        assume (dut.loop_k == K_SELECT[2:0]);
    end

    always @* begin
        if (started) begin
            assert (state == (last_restart ? 24'd0 : expected));
            assert (!above && !below);
        end
    end

endmodule
