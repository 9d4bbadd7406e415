module data_aided #(
    parameter LAGS = 1
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        restart,
    input  wire [2:0]  k_select,
    input  wire [15:0] reference_sample,
    input  wire        reference_valid,
    input  wire [67:0] rotated_real,
    input  wire [67:0] rotated_imag,
    input  wire [63:0] aligned,
    input  wire        snapshot,
    output reg         product_valid,
    output reg  [79:0] da_i,
    output reg  [79:0] da_q
);

    localparam LATEST = LAGS - 1 - (LAGS - 1) / 2;

    // reference copy and alignment line, matching the phase rotators
    reg  [15:0] reference_copy;
    reg         copy_valid;
    wire [15:0] line_out;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference_copy <= 16'd0;
            copy_valid <= 1'b0;
        end else begin
            reference_copy <= reference_sample;
            copy_valid <= reference_valid & ~restart;
        end
    end

    wire [16*LATEST+15:0] line_taps;

    sample_line #(
        .WIDTH(16),
        .DEPTH(LATEST)
    ) u_line (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .restart(restart),
        .advance(copy_valid),
        .sample(reference_copy),
        .taps(line_taps)
    );

    assign line_out = line_taps[16*LATEST +: 16];

    // three stages that match the rotators' coefficient, product and sum stages
    reg [15:0] reference_first;
    reg [15:0] reference_second;
    reg [15:0] reference_third;
    reg        first_valid;
    reg        second_valid;
    reg        third_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference_first <= 16'd0;
            reference_second <= 16'd0;
            reference_third <= 16'd0;
            first_valid <= 1'b0;
            second_valid <= 1'b0;
            third_valid <= 1'b0;
        end else begin
            reference_first <= line_out;
            reference_second <= reference_first;
            reference_third <= reference_second;
            first_valid <= copy_valid & ~restart;
            second_valid <= first_valid & ~restart;
            third_valid <= second_valid & ~restart;
        end
    end

    // sum of the reference at 128 and the four rotated antennas, exact in 19 bits
    wire [18:0] sum_real = {{4{reference_third[15]}}, reference_third[15:8], 7'd0} +
                           {{2{rotated_real[16]}}, rotated_real[16:0]} +
                           {{2{rotated_real[33]}}, rotated_real[33:17]} +
                           {{2{rotated_real[50]}}, rotated_real[50:34]} +
                           {{2{rotated_real[67]}}, rotated_real[67:51]};
    wire [18:0] sum_imag = {{4{reference_third[7]}}, reference_third[7:0], 7'd0} +
                           {{2{rotated_imag[16]}}, rotated_imag[16:0]} +
                           {{2{rotated_imag[33]}}, rotated_imag[33:17]} +
                           {{2{rotated_imag[50]}}, rotated_imag[50:34]} +
                           {{2{rotated_imag[67]}}, rotated_imag[67:51]};

    // quadrant decision and the unrotated samples
    reg        decision_i;
    reg        decision_q;
    reg [79:0] decided_samples;
    reg        decided_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decision_i <= 1'b0;
            decision_q <= 1'b0;
            decided_samples <= 80'd0;
            decided_valid <= 1'b0;
        end else begin
            decision_i <= $signed(sum_real) >= 0;
            decision_q <= $signed(sum_imag) >= 0;
            decided_samples <= {aligned, reference_third};
            decided_valid <= third_valid & ~restart;
        end
    end

    // matches the update register inside every average
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= decided_valid & ~restart;
        end
    end

    // x_a conj(d) for every antenna, the reference included
    wire [119:0] state_real;
    wire [119:0] state_imag;
    wire [79:0]  field_real;
    wire [79:0]  field_imag;

    genvar a;
    generate
        for (a = 0; a < 5; a = a + 1) begin : antenna
            wire signed [9:0] sample_i = {{2{decided_samples[16*a+15]}}, decided_samples[16*a+8 +: 8]};
            wire signed [9:0] sample_q = {{2{decided_samples[16*a+7]}}, decided_samples[16*a +: 8]};
            wire signed [9:0] term_ii = decision_i ? sample_i : -sample_i;
            wire signed [9:0] term_qq = decision_q ? sample_q : -sample_q;
            wire signed [9:0] term_qi = decision_i ? sample_q : -sample_q;
            wire signed [9:0] term_iq = decision_q ? sample_i : -sample_i;
            wire signed [9:0] product_real = term_ii + term_qq;
            wire signed [9:0] product_imag = term_qi - term_iq;

            average #(
                .WIDTH(10),
                .FRACTION(14)
            ) u_average_real (
                .clk(clk),
                .rst_n(rst_n),
                .scan_en(scan_en),
                .restart(restart),
                .k_select(k_select),
                .sample(product_real),
                .sample_valid(decided_valid),
                .state(state_real[24*a +: 24])
            );

            average #(
                .WIDTH(10),
                .FRACTION(14)
            ) u_average_imag (
                .clk(clk),
                .rst_n(rst_n),
                .scan_en(scan_en),
                .restart(restart),
                .k_select(k_select),
                .sample(product_imag),
                .sample_valid(decided_valid),
                .state(state_imag[24*a +: 24])
            );

            // sat16(s >>> 7), which saturates only at the top because no state exceeds 2^22 in magnitude
            wire [23:0] real_state = state_real[24*a +: 24];
            wire [23:0] imag_state = state_imag[24*a +: 24];

            assign field_real[16*a +: 16] = (real_state[23:22] == 2'b01) ? 16'h7fff : real_state[22:7];
            assign field_imag[16*a +: 16] = (imag_state[23:22] == 2'b01) ? 16'h7fff : imag_state[22:7];
        end
    endgenerate

    // snapshot registers
    wire snapshot_clk;

    clock_gate u_snapshot_gate (
        .clk(clk),
        .enable(snapshot),
        .test_enable(scan_en),
        .gated_clk(snapshot_clk)
    );

    always @(posedge snapshot_clk or negedge rst_n) begin
        if (!rst_n) begin
            da_i <= 80'd0;
            da_q <= 80'd0;
        end else begin
            da_i <= field_real;
            da_q <= field_imag;
        end
    end

endmodule
