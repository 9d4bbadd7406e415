module correlator #(
    parameter LAGS = 1
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,
    input  wire               restart,
    input  wire [2:0]         k_select,
    input  wire [7:0]         reference_sample,
    input  wire [7:0]         antenna,
    input  wire               sample_valid,
    input  wire               snapshot,
    output reg  [15:0]        prompt_i,
    output reg  [15:0]        prompt_q,
    output reg  [LAGS*16-1:0] profile,
    output wire [16:0]        readout
);

    localparam PROMPT = (LAGS - 1) / 2;
    localparam LATEST = LAGS - 1 - PROMPT;
    localparam LATE = PROMPT + 1;

    // own copy of the reference, registered beside this baseline
    reg [7:0] reference_copy;
    reg [7:0] antenna_copy;
    reg       copy_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference_copy <= 8'd0;
            antenna_copy <= 8'd0;
            copy_valid <= 1'b0;
        end else begin
            reference_copy <= reference_sample;
            antenna_copy <= antenna;
            copy_valid <= sample_valid & ~restart;
        end
    end

    // lag line: antenna tap i is the sample i accepted samples back
    wire [8*LAGS-1:0]   antenna_taps;
    wire [8*LATEST+7:0] reference_taps;
    wire [7:0]          reference_tap = reference_taps[8*LATEST +: 8];

    sample_line #(
        .WIDTH(8),
        .DEPTH(LAGS-1)
    ) u_antenna_line (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .restart(restart),
        .advance(copy_valid),
        .sample(antenna_copy),
        .taps(antenna_taps)
    );

    sample_line #(
        .WIDTH(8),
        .DEPTH(LATEST)
    ) u_reference_line (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .restart(restart),
        .advance(copy_valid),
        .sample(reference_copy),
        .taps(reference_taps)
    );

    wire signed [3:0] reference_i = reference_tap[7:4];
    wire signed [3:0] reference_q = reference_tap[3:0];

    wire [LAGS*24-1:0] state_real;
    wire [LAGS*24-1:0] state_imag;
    wire [LAGS*16-1:0] magnitude;

    // lag j at offset j - PROMPT takes the antenna LAGS-1-j samples back
    genvar j;
    generate
        for (j = 0; j < LAGS; j = j + 1) begin : lag
            wire signed [3:0] antenna_i = antenna_taps[8*(LAGS-1-j)+4 +: 4];
            wire signed [3:0] antenna_q = antenna_taps[8*(LAGS-1-j) +: 4];
            wire signed [8:0] product_real = antenna_i * reference_i + antenna_q * reference_q;
            wire signed [8:0] product_imag = antenna_q * reference_i - antenna_i * reference_q;

            average #(
                .WIDTH(9),
                .FRACTION(15)
            ) u_average_real (
                .clk(clk),
                .rst_n(rst_n),
                .scan_en(scan_en),
                .restart(restart),
                .k_select(k_select),
                .sample(product_real),
                .sample_valid(copy_valid),
                .state(state_real[24*j +: 24])
            );

            average #(
                .WIDTH(9),
                .FRACTION(15)
            ) u_average_imag (
                .clk(clk),
                .rst_n(rst_n),
                .scan_en(scan_en),
                .restart(restart),
                .k_select(k_select),
                .sample(product_imag),
                .sample_valid(copy_valid),
                .state(state_imag[24*j +: 24])
            );

            // (|I| + |Q|) >> 8, where 24 bits hold the sum because no state exceeds 2^22 in magnitude
            wire [23:0] sign_real = {24{state_real[24*j+23]}};
            wire [23:0] sign_imag = {24{state_imag[24*j+23]}};
            wire [23:0] magnitude_sum = (state_real[24*j +: 24] ^ sign_real) + (state_imag[24*j +: 24] ^ sign_imag) +
                                        {23'd0, state_real[24*j+23]} + {23'd0, state_imag[24*j+23]};

            assign magnitude[16*j +: 16] = magnitude_sum[23:8];
        end
    endgenerate

    // sat16(s >>> 7), which saturates only at the top because no state falls below -2^22
    wire [16:0] prompt_real = state_real[24*PROMPT+7 +: 17];
    wire [16:0] prompt_imag = state_imag[24*PROMPT+7 +: 17];
    wire [15:0] prompt_real_field = (prompt_real[16:15] == 2'b01) ? 16'h7fff : prompt_real[15:0];
    wire [15:0] prompt_imag_field = (prompt_imag[16:15] == 2'b01) ? 16'h7fff : prompt_imag[15:0];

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
            prompt_i <= 16'd0;
            prompt_q <= 16'd0;
            profile <= {LAGS*16{1'b0}};
        end else begin
            prompt_i <= prompt_real_field;
            prompt_q <= prompt_imag_field;
            profile <= magnitude;
        end
    end

    // early minus late, from the held profile
    generate
        if (LAGS > 1) begin : delay_readout
            assign readout = {1'b0, profile[16*0 +: 16]} - {1'b0, profile[16*LATE +: 16]};
        end else begin : no_readout
            assign readout = 17'd0;
        end
    endgenerate

endmodule
