module modulation_removal (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        restart,
    input  wire        mode,
    input  wire [15:0] sample,
    input  wire        sample_valid,
    output reg  [7:0]  result,
    output reg         result_valid
);

    // round half up and saturate to 8 bits: sat(floor((v + 64) / 128))
    function [7:0] round8;
        input [16:0] value;
        reg   [17:0] biased;
        begin
            biased = {value[16], value} + 18'd64;
            if (biased[17:14] != {4{biased[14]}}) begin
                round8 = biased[17] ? 8'h80 : 8'h7f;
            end else begin
                round8 = biased[14:7];
            end
        end
    endfunction

    // round half up and saturate to 4 bits: sat(floor((v + 1024) / 2048))
    function [3:0] round4;
        input [16:0] value;
        reg   [17:0] biased;
        begin
            biased = {value[16], value} + 18'd1024;
            if (biased[17:14] != {4{biased[14]}}) begin
                round4 = biased[17] ? 4'h8 : 4'h7;
            end else begin
                round4 = biased[14:11];
            end
        end
    endfunction

    // first square, products
    wire signed [7:0]  in_i = sample[15:8];
    wire signed [7:0]  in_q = sample[7:0];
    wire signed [15:0] in_ii = in_i * in_i;
    wire signed [15:0] in_qq = in_q * in_q;
    wire signed [15:0] in_iq = in_i * in_q;

    reg [14:0] first_ii;
    reg [14:0] first_qq;
    reg [15:0] first_iq;
    reg        first_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_ii <= 15'd0;
            first_qq <= 15'd0;
            first_iq <= 16'd0;
            first_valid <= 1'b0;
        end else begin
            first_ii <= in_ii[14:0];
            first_qq <= in_qq[14:0];
            first_iq <= in_iq;
            first_valid <= sample_valid & ~restart;
        end
    end

    // first square, sums and rounding
    wire [16:0] first_real = {2'b00, first_ii} - {2'b00, first_qq};
    wire [16:0] first_imag = {first_iq, 1'b0};

    reg [7:0] middle_i;
    reg [7:0] middle_q;
    reg [7:0] bpsk_early;
    reg       middle_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            middle_i <= 8'd0;
            middle_q <= 8'd0;
            bpsk_early <= 8'd0;
            middle_valid <= 1'b0;
        end else begin
            middle_i <= round8(first_real);
            middle_q <= round8(first_imag);
            bpsk_early <= {round4(first_real), round4(first_imag)};
            middle_valid <= first_valid & ~restart;
        end
    end

    // second square, products
    wire signed [7:0]  mid_i = middle_i;
    wire signed [7:0]  mid_q = middle_q;
    wire signed [15:0] mid_ii = mid_i * mid_i;
    wire signed [15:0] mid_qq = mid_q * mid_q;
    wire signed [15:0] mid_iq = mid_i * mid_q;

    reg [14:0] second_ii;
    reg [14:0] second_qq;
    reg [15:0] second_iq;
    reg [7:0]  bpsk_late;
    reg        second_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_ii <= 15'd0;
            second_qq <= 15'd0;
            second_iq <= 16'd0;
            bpsk_late <= 8'd0;
            second_valid <= 1'b0;
        end else begin
            second_ii <= mid_ii[14:0];
            second_qq <= mid_qq[14:0];
            second_iq <= mid_iq;
            bpsk_late <= bpsk_early;
            second_valid <= middle_valid & ~restart;
        end
    end

    // second square, sums, rounding and mode select
    wire [16:0] second_real = {2'b00, second_ii} - {2'b00, second_qq};
    wire [16:0] second_imag = {second_iq, 1'b0};
    wire [7:0]  qpsk_result = {round4(second_real), round4(second_imag)};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result <= 8'd0;
            result_valid <= 1'b0;
        end else begin
            result <= mode ? qpsk_result : bpsk_late;
            result_valid <= second_valid & ~restart;
        end
    end

endmodule
