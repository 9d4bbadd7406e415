module segment_timer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         restart,
    input  wire [2:0]   cfg_k,
    input  wire         scan_en,
    input  wire         product_valid,
    input  wire [63:0]  prompt_i,
    input  wire [63:0]  prompt_q,
    input  wire [127:0] da_i,
    input  wire [127:0] da_q,
    input  wire         estimate_valid,
    output reg          snapshot,
    output wire         compute_idle,
    output reg  [3:0]   transfer_valid,
    output wire [63:0]  transfer_data,
    output reg          estimate_start
);

    // product count
    reg  [13:0] product_count;
    wire [13:0] last_count = 14'h3fff >> (3'd7 - cfg_k);
    wire        segment_end = product_valid & (product_count == last_count);
    wire        count_clk;

    clock_gate u_count_gate (
        .clk(clk),
        .enable(product_valid | restart),
        .test_enable(scan_en),
        .gated_clk(count_clk)
    );

    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n)
            product_count <= 14'd0;
        else if (restart | segment_end)
            product_count <= 14'd0;
        else
            product_count <= product_count + 14'd1;
    end

    // snapshot and busy
    reg busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snapshot <= 1'b0;
            busy <= 1'b0;
        end else begin
            snapshot <= segment_end & ~restart;
            if (restart)
                busy <= 1'b0;
            else if (segment_end)
                busy <= 1'b1;
            else if (estimate_valid)
                busy <= 1'b0;
        end
    end

    // the last product of a segment already counts as busy, so that no restart lands on it
    assign compute_idle = ~busy & ~segment_end;

    // sequence step
    reg  [4:0] step;
    wire       step_clk;

    clock_gate u_step_gate (
        .clk(clk),
        .enable(snapshot | restart | (step != 5'd0)),
        .test_enable(scan_en),
        .gated_clk(step_clk)
    );

    always @(posedge step_clk or negedge rst_n) begin
        if (!rst_n)
            step <= 5'd0;
        else if (restart)
            step <= 5'd0;
        else if (snapshot)
            step <= 5'd1;
        else if (step == 5'd19)
            step <= 5'd0;
        else
            step <= step + 5'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            estimate_start <= 1'b0;
        else
            estimate_start <= (step == 5'd10) & ~restart;
    end

    // operand select, four products per baseline in the order bI rI, bQ rQ, bQ rI, bI rQ
    wire [3:0]  product_index = step[3:0] - 4'd1;
    wire [1:0]  operand_baseline = product_index[3:2];
    wire [1:0]  operand_term = product_index[1:0];
    reg  [15:0] antenna_i;
    reg  [15:0] antenna_q;
    reg  [15:0] reference_i;
    reg  [15:0] reference_q;

    always @(*) begin
        case (operand_baseline)
            2'd0: begin
                reference_i = da_i[15:0];
                reference_q = da_q[15:0];
                antenna_i = da_i[31:16];
                antenna_q = da_q[31:16];
            end
            2'd1: begin
                reference_i = da_i[47:32];
                reference_q = da_q[47:32];
                antenna_i = da_i[63:48];
                antenna_q = da_q[63:48];
            end
            2'd2: begin
                reference_i = da_i[79:64];
                reference_q = da_q[79:64];
                antenna_i = da_i[95:80];
                antenna_q = da_q[95:80];
            end
            default: begin
                reference_i = da_i[111:96];
                reference_q = da_q[111:96];
                antenna_i = da_i[127:112];
                antenna_q = da_q[127:112];
            end
        endcase
    end

    // normalization shift, the bit length of the larger component of the baseline's reference
    // baseline b's shift is loaded at step 4b + 3 and is used at steps 4b + 5 and 4b + 7, when its real and
    // imaginary parts leave the accumulator, so the next baseline's load never overtakes it
    wire [15:0] magnitude_i = reference_i[15] ? -reference_i : reference_i;
    wire [15:0] magnitude_q = reference_q[15] ? -reference_q : reference_q;
    wire [15:0] magnitude = magnitude_i | magnitude_q;
    reg  [4:0]  bit_length;
    reg  [4:0]  normalize_shift;
    integer     position;
    wire        reference_clk;

    always @(*) begin
        bit_length = 5'd0;
        for (position = 0; position < 16; position = position + 1)
            if (magnitude[position])
                bit_length = position[4:0] + 5'd1;
    end

    clock_gate u_reference_gate (
        .clk(clk),
        .enable((step == 5'd3) | (step == 5'd7) | (step == 5'd11) | (step == 5'd15)),
        .test_enable(scan_en),
        .gated_clk(reference_clk)
    );

    always @(posedge reference_clk or negedge rst_n) begin
        if (!rst_n)
            normalize_shift <= 5'd0;
        else
            normalize_shift <= bit_length;
    end

    // product pipeline, in four partial products of four reference bits each
    // the imaginary part takes bI times -rQ, so that the accumulator only ever adds
    reg signed [15:0] antenna_operand;
    reg signed [16:0] reference_operand;
    reg               first_term;
    reg signed [20:0] partial_0;
    reg signed [20:0] partial_1;
    reg signed [20:0] partial_2;
    reg signed [20:0] partial_3;
    reg               accumulate;
    reg signed [33:0] accumulator;
    wire              product_clk;

    wire signed [16:0] reference_q_negated = -{reference_q[15], reference_q};
    wire signed [4:0]  nibble_0 = {1'b0, reference_operand[3:0]};
    wire signed [4:0]  nibble_1 = {1'b0, reference_operand[7:4]};
    wire signed [4:0]  nibble_2 = {1'b0, reference_operand[11:8]};
    wire signed [4:0]  nibble_3 = reference_operand[16:12];
    wire        [33:0] accumulator_base = accumulate ? accumulator : 34'd0;

    clock_gate u_product_gate (
        .clk(clk),
        .enable(step != 5'd0),
        .test_enable(scan_en),
        .gated_clk(product_clk)
    );

    always @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            antenna_operand <= 16'sd0;
            reference_operand <= 17'sd0;
            first_term <= 1'b0;
            partial_0 <= 21'sd0;
            partial_1 <= 21'sd0;
            partial_2 <= 21'sd0;
            partial_3 <= 21'sd0;
            accumulate <= 1'b0;
            accumulator <= 34'sd0;
        end else begin
            antenna_operand <= (operand_term == 2'd0 || operand_term == 2'd3) ? antenna_i : antenna_q;
            case (operand_term)
                2'd1:    reference_operand <= {reference_q[15], reference_q};
                2'd3:    reference_operand <= reference_q_negated;
                default: reference_operand <= {reference_i[15], reference_i};
            endcase
            first_term <= ~operand_term[0];
            partial_0 <= antenna_operand * nibble_0;
            partial_1 <= antenna_operand * nibble_1;
            partial_2 <= antenna_operand * nibble_2;
            partial_3 <= antenna_operand * nibble_3;
            accumulate <= ~first_term;
            accumulator <= accumulator_base + {{1{partial_3[20]}}, partial_3, 12'd0} + {{5{partial_2[20]}}, partial_2, 8'd0}
                         + {{9{partial_1[20]}}, partial_1, 4'd0} + {{13{partial_0[20]}}, partial_0};
        end
    end

    // normalization by the reference size
    wire signed [33:0] normalized_wide = accumulator >>> normalize_shift;
    wire               above_range = ~normalized_wide[33] & (|normalized_wide[32:15]);
    wire               below_range = normalized_wide[33] & ~(&normalized_wide[32:15]);
    wire        [15:0] normalized = above_range ? 16'h7fff : (below_range ? 16'h8000 : normalized_wide[15:0]);

    // transfer in the order P_I, P_Q, A_I, A_Q, with a gap of one cycle before A_Q
    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : baseline
            localparam [4:0] FIRST = 3 + 4 * b;
            wire        load = (step == FIRST) | (step == FIRST + 5'd1) | (step == FIRST + 5'd2) | (step == FIRST + 5'd4);
            wire        transfer_clk;
            reg  [15:0] data;

            clock_gate u_transfer_gate (
                .clk(clk),
                .enable(load),
                .test_enable(scan_en),
                .gated_clk(transfer_clk)
            );

            always @(posedge transfer_clk or negedge rst_n) begin
                if (!rst_n)
                    data <= 16'd0;
                else if (step == FIRST)
                    data <= prompt_i[16 * b +: 16];
                else if (step == FIRST + 5'd1)
                    data <= prompt_q[16 * b +: 16];
                else
                    data <= normalized;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    transfer_valid[b] <= 1'b0;
                else
                    transfer_valid[b] <= load & ~restart;
            end

            assign transfer_data[16 * b +: 16] = data;
        end
    endgenerate

endmodule
