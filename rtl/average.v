module average #(
    parameter WIDTH = 9,
    parameter FRACTION = 15
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             restart,
    input  wire [2:0]       k_select,
    input  wire [WIDTH-1:0] sample,
    input  wire             sample_valid,
    output reg  [23:0]      state
);

    localparam LEVELS = 5;

    reg [WIDTH-1:0] x;
    reg             update;

    // input register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x <= {WIDTH{1'b0}};
            update <= 1'b0;
        end else begin
            x <= sample;
            update <= sample_valid & ~restart;
        end
    end

    // local copy of k, loaded at restart
    // it is clocked by this loop's own gate, so synthesis keeps one copy per loop instead of merging
    // them into one register whose select net would fan out to every loop on the die
    wire      state_clk;
    reg [2:0] loop_k;

    always @(posedge state_clk or negedge rst_n) begin
        if (!rst_n)
            loop_k <= 3'd0;
        else if (restart)
            loop_k <= k_select;
    end

    // shifted terms for each k
    wire [23:0]     x_wide = {{(24 - WIDTH){x[WIDTH-1]}}, x};
    wire [24*8-1:0] scaled_by_k;
    wire [24*8-1:0] decay_by_k;
    wire [7:0]      exact_by_k;

    genvar shift;
    generate
        for (shift = 0; shift < 8; shift = shift + 1) begin : by_k
            assign scaled_by_k[24*shift +: 24] = x_wide << (FRACTION - 7 - shift);
            assign decay_by_k[24*shift +: 24] = $signed(state) >>> (7 + shift);
            assign exact_by_k[shift] = ~|state[6+shift:0];
        end
    endgenerate

    wire [23:0] scaled = scaled_by_k[24*loop_k +: 24];
    wire [23:0] decay = decay_by_k[24*loop_k +: 24];
    wire        exact = exact_by_k[loop_k];

    // carry-save row: state + scaled + ~decay
    wire [23:0] save_sum = state ^ scaled ^ ~decay;
    wire [22:0] save_carry = (state[22:0] & scaled[22:0]) | (state[22:0] & ~decay[22:0]) | (scaled[22:0] & ~decay[22:0]);
    wire [23:0] addend = {save_carry, 1'b0};
    wire [23:0] bit_propagate = save_sum ^ addend;
    wire [22:0] bit_generate = save_sum[22:0] & addend[22:0];

    // kogge-stone prefix tree over bits 22 to 0
    wire [23*(LEVELS+1)-1:0] group_generate;
    wire [23*(LEVELS+1)-1:0] group_propagate;

    assign group_generate[22:0] = bit_generate;
    assign group_propagate[22:0] = bit_propagate[22:0];

    genvar level;
    genvar position;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : prefix
            for (position = 0; position < 23; position = position + 1) begin : node
                if (position >= (1 << level)) begin : merge
                    assign group_generate[23*(level+1) + position] =
                        group_generate[23*level + position] |
                        (group_propagate[23*level + position] & group_generate[23*level + position - (1 << level)]);
                    assign group_propagate[23*(level+1) + position] =
                        group_propagate[23*level + position] & group_propagate[23*level + position - (1 << level)];
                end else begin : pass
                    assign group_generate[23*(level+1) + position] = group_generate[23*level + position];
                    assign group_propagate[23*(level+1) + position] = group_propagate[23*level + position];
                end
            end
        end
    endgenerate

    // the zero test is the carry-in, merged after the tree because it arrives late
    wire [22:0] prefix_generate = group_generate[23*LEVELS +: 23];
    wire [22:0] prefix_propagate = group_propagate[23*LEVELS +: 23];
    wire [23:0] carry = {prefix_generate | (prefix_propagate & {23{exact}}), exact};
    wire [23:0] next_state = bit_propagate ^ carry;

    // state register
    wire state_enable = update | restart;

    clock_gate u_clock_gate (
        .clk(clk),
        .enable(state_enable),
        .test_enable(scan_en),
        .gated_clk(state_clk)
    );

    // sat24 is not built, because the next state always lies between the state and x * 2^F
    always @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= 24'd0;
        end else if (restart) begin
            state <= 24'd0;
        end else begin
            state <= next_state;
        end
    end

endmodule
