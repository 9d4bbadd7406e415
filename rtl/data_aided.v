module data_aided #(
    parameter LAGS = 1
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         restart,
    input  wire [2:0]   k_select,
    input  wire [15:0]  reference_sample,
    input  wire         reference_valid,
    input  wire [67:0]  rotated_real,
    input  wire [67:0]  rotated_imag,
    input  wire [63:0]  aligned,
    input  wire         snapshot,
    output reg          product_valid,
    output reg  [127:0] da_i,
    output reg  [127:0] da_q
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

    // decision sums, each over the three rotated antennas outside its baseline, exact in 19 bits
    reg  [3:0]  decision_i;
    reg  [3:0]  decision_q;
    wire [3:0]  positive_real;
    wire [3:0]  positive_imag;
    reg  [79:0] decided_samples;
    reg         decided_valid;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : decision
            localparam FIRST = (b == 0) ? 1 : 0;
            localparam SECOND = (b <= 1) ? 2 : 1;
            localparam THIRD = (b <= 2) ? 3 : 2;

            wire [18:0] sum_real = {{2{rotated_real[17*FIRST+16]}}, rotated_real[17*FIRST +: 17]} +
                                   {{2{rotated_real[17*SECOND+16]}}, rotated_real[17*SECOND +: 17]} +
                                   {{2{rotated_real[17*THIRD+16]}}, rotated_real[17*THIRD +: 17]};
            wire [18:0] sum_imag = {{2{rotated_imag[17*FIRST+16]}}, rotated_imag[17*FIRST +: 17]} +
                                   {{2{rotated_imag[17*SECOND+16]}}, rotated_imag[17*SECOND +: 17]} +
                                   {{2{rotated_imag[17*THIRD+16]}}, rotated_imag[17*THIRD +: 17]};

            assign positive_real[b] = $signed(sum_real) >= 0;
            assign positive_imag[b] = $signed(sum_imag) >= 0;
        end
    endgenerate

    // quadrant decisions and the unrotated samples
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decision_i <= 4'd0;
            decision_q <= 4'd0;
            decided_samples <= 80'd0;
            decided_valid <= 1'b0;
        end else begin
            decision_i <= positive_real;
            decision_q <= positive_imag;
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

    // x conj(d), real part in the upper 10 bits
    function [19:0] decided_product;
        input [15:0] sample;
        input        positive_i;
        input        positive_q;
        reg   [9:0]  sample_i;
        reg   [9:0]  sample_q;
        reg   [9:0]  term_ii;
        reg   [9:0]  term_qq;
        reg   [9:0]  term_qi;
        reg   [9:0]  term_iq;
        begin
            sample_i = {{2{sample[15]}}, sample[15:8]};
            sample_q = {{2{sample[7]}}, sample[7:0]};
            term_ii = positive_i ? sample_i : -sample_i;
            term_qq = positive_q ? sample_q : -sample_q;
            term_qi = positive_i ? sample_q : -sample_q;
            term_iq = positive_q ? sample_i : -sample_i;
            decided_product = {term_ii + term_qq, term_qi - term_iq};
        end
    endfunction

    // sat16(s >>> 7), which saturates only at the top because no state exceeds 2^22 in magnitude
    function [15:0] field;
        input [23:0] state;
        begin
            field = (state[23:22] == 2'b01) ? 16'h7fff : state[22:7];
        end
    endfunction

    // reference and antenna b+1 against the decision of baseline b
    wire [127:0] field_real;
    wire [127:0] field_imag;

    generate
        for (b = 0; b < 4; b = b + 1) begin : baseline
            wire [19:0] reference_product = decided_product(decided_samples[15:0], decision_i[b], decision_q[b]);
            wire [19:0] antenna_product = decided_product(decided_samples[16*b+16 +: 16], decision_i[b], decision_q[b]);
            wire [23:0] reference_real;
            wire [23:0] reference_imag;
            wire [23:0] antenna_real;
            wire [23:0] antenna_imag;

            average #(
                .WIDTH(10),
                .FRACTION(14)
            ) u_average_reference_real (
                .clk(clk),
                .rst_n(rst_n),
                .scan_en(scan_en),
                .restart(restart),
                .k_select(k_select),
                .sample(reference_product[19:10]),
                .sample_valid(decided_valid),
                .state(reference_real)
            );

            average #(
                .WIDTH(10),
                .FRACTION(14)
            ) u_average_reference_imag (
                .clk(clk),
                .rst_n(rst_n),
                .scan_en(scan_en),
                .restart(restart),
                .k_select(k_select),
                .sample(reference_product[9:0]),
                .sample_valid(decided_valid),
                .state(reference_imag)
            );

            average #(
                .WIDTH(10),
                .FRACTION(14)
            ) u_average_antenna_real (
                .clk(clk),
                .rst_n(rst_n),
                .scan_en(scan_en),
                .restart(restart),
                .k_select(k_select),
                .sample(antenna_product[19:10]),
                .sample_valid(decided_valid),
                .state(antenna_real)
            );

            average #(
                .WIDTH(10),
                .FRACTION(14)
            ) u_average_antenna_imag (
                .clk(clk),
                .rst_n(rst_n),
                .scan_en(scan_en),
                .restart(restart),
                .k_select(k_select),
                .sample(antenna_product[9:0]),
                .sample_valid(decided_valid),
                .state(antenna_imag)
            );

            assign field_real[32*b +: 16] = field(reference_real);
            assign field_imag[32*b +: 16] = field(reference_imag);
            assign field_real[32*b+16 +: 16] = field(antenna_real);
            assign field_imag[32*b+16 +: 16] = field(antenna_imag);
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
            da_i <= 128'd0;
            da_q <= 128'd0;
        end else begin
            da_i <= field_real;
            da_q <= field_imag;
        end
    end

endmodule
