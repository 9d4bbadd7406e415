module phase_rotator #(
    parameter LAGS = 1
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        restart,
    input  wire [2:0]  k_select,
    input  wire [15:0] sample,
    input  wire        sample_valid,
    input  wire [4:0]  estimate_top,
    input  wire        estimate_valid,
    output reg  [16:0] rotated_real,
    output reg  [16:0] rotated_imag,
    output reg  [15:0] aligned,
    output reg         result_valid
);

    localparam LATEST = LAGS - 1 - (LAGS - 1) / 2;

    // input copy and the line that aligns the sample with the prompt lag
    reg  [15:0] sample_copy;
    reg         copy_valid;
    wire [15:0] line_out;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_copy <= 16'd0;
            copy_valid <= 1'b0;
        end else begin
            sample_copy <= sample;
            copy_valid <= sample_valid & ~restart;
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
        .sample(sample_copy),
        .taps(line_taps)
    );

    assign line_out = line_taps[16*LATEST +: 16];

    // segment count of the samples entering the rotator
    wire [13:0] segment_mask = ~(14'h3fff << (7 + k_select));
    reg  [13:0] position;
    reg         boundary;
    wire        last = &(position | ~segment_mask);
    wire        switch = copy_valid & boundary;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= 14'd0;
            boundary <= 1'b0;
        end else if (restart) begin
            position <= 14'd0;
            boundary <= 1'b0;
        end else if (copy_valid) begin
            position <= last ? 14'd0 : position + 14'd1;
            boundary <= last;
        end
    end

    // lead counts the sets received less the segments begun
    wire [3:0] incoming_step = estimate_top[4:1] + {3'd0, estimate_top[0]};
    reg  [3:0] latest_step;
    reg  [3:0] previous_step;
    reg  [1:0] lead;
    reg  [3:0] force_step;

    localparam [1:0] LEAD_AHEAD = 2'd1;

    // a switch takes the latest set, or the one before it when a gap let the next set arrive early
    wire       take = estimate_valid & ~restart;
    wire [3:0] switch_step = (lead == LEAD_AHEAD) ? previous_step : latest_step;
    wire       force_clk;

    clock_gate u_force_gate (
        .clk(clk),
        .enable(estimate_valid | switch | restart),
        .test_enable(scan_en),
        .gated_clk(force_clk)
    );

    always @(posedge force_clk or negedge rst_n) begin
        if (!rst_n) begin
            latest_step <= 4'd0;
            previous_step <= 4'd0;
        end else if (restart) begin
            latest_step <= 4'd0;
            previous_step <= 4'd0;
        end else if (take) begin
            latest_step <= incoming_step;
            previous_step <= latest_step;
        end
    end

    always @(posedge force_clk or negedge rst_n) begin
        if (!rst_n) begin
            lead <= 2'd0;
        end else if (restart) begin
            lead <= 2'd0;
        end else if (take && !switch) begin
            lead <= lead + 2'd1;
        end else if (switch && !take) begin
            lead <= lead - 2'd1;
        end
    end

    always @(posedge force_clk or negedge rst_n) begin
        if (!rst_n) begin
            force_step <= 4'd0;
        end else if (restart) begin
            force_step <= 4'd0;
        end else if (switch) begin
            force_step <= switch_step;
        end
    end

    // quarter turns are exact, so the step splits into quarter turns and a fine step of 0 to 3
    wire [3:0] step = switch ? switch_step : force_step;
    wire [8:0] line_i = {line_out[15], line_out[15:8]};
    wire [8:0] line_q = {line_out[7], line_out[7:0]};
    reg  [8:0] turned_i;
    reg  [8:0] turned_q;

    always @* begin
        case (step[3:2])
            2'd0: begin
                turned_i = line_i;
                turned_q = line_q;
            end
            2'd1: begin
                turned_i = line_q;
                turned_q = -line_i;
            end
            2'd2: begin
                turned_i = -line_i;
                turned_q = -line_q;
            end
            default: begin
                turned_i = -line_q;
                turned_q = line_i;
            end
        endcase
    end

    reg [15:0] first_sample;
    reg [8:0]  first_i;
    reg [8:0]  first_q;
    reg [1:0]  first_fine;
    reg        first_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_sample <= 16'd0;
            first_i <= 9'd0;
            first_q <= 9'd0;
            first_fine <= 2'd0;
            first_valid <= 1'b0;
        end else begin
            first_sample <= line_out;
            first_i <= turned_i;
            first_q <= turned_q;
            first_fine <= step[1:0];
            first_valid <= copy_valid & ~restart;
        end
    end

    // multiples for the fine step: cosine 128, 118, 91, 49 and sine 0, 49, 91, 118
    wire [15:0] wide_i = {{7{first_i[8]}}, first_i};
    wire [15:0] wide_q = {{7{first_q[8]}}, first_q};
    wire [15:0] i_times_128 = wide_i << 7;
    wire [15:0] i_times_118 = (wide_i << 7) - (wide_i << 3) - (wide_i << 1);
    wire [15:0] i_times_91 = (wide_i << 7) - (wide_i << 5) - (wide_i << 2) - wide_i;
    wire [15:0] i_times_49 = (wide_i << 5) + (wide_i << 4) + wide_i;
    wire [15:0] q_times_128 = wide_q << 7;
    wire [15:0] q_times_118 = (wide_q << 7) - (wide_q << 3) - (wide_q << 1);
    wire [15:0] q_times_91 = (wide_q << 7) - (wide_q << 5) - (wide_q << 2) - wide_q;
    wire [15:0] q_times_49 = (wide_q << 5) + (wide_q << 4) + wide_q;

    reg [15:0] product_ic;
    reg [15:0] product_qs;
    reg [15:0] product_qc;
    reg [15:0] product_is;

    always @* begin
        case (first_fine)
            2'd0: begin
                product_ic = i_times_128;
                product_qs = 16'd0;
                product_qc = q_times_128;
                product_is = 16'd0;
            end
            2'd1: begin
                product_ic = i_times_118;
                product_qs = q_times_49;
                product_qc = q_times_118;
                product_is = i_times_49;
            end
            2'd2: begin
                product_ic = i_times_91;
                product_qs = q_times_91;
                product_qc = q_times_91;
                product_is = i_times_91;
            end
            default: begin
                product_ic = i_times_49;
                product_qs = q_times_118;
                product_qc = q_times_49;
                product_is = i_times_118;
            end
        endcase
    end

    reg [15:0] second_ic;
    reg [15:0] second_qs;
    reg [15:0] second_qc;
    reg [15:0] second_is;
    reg [15:0] second_sample;
    reg        second_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_ic <= 16'd0;
            second_qs <= 16'd0;
            second_qc <= 16'd0;
            second_is <= 16'd0;
            second_sample <= 16'd0;
            second_valid <= 1'b0;
        end else begin
            second_ic <= product_ic;
            second_qs <= product_qs;
            second_qc <= product_qc;
            second_is <= product_is;
            second_sample <= first_sample;
            second_valid <= first_valid & ~restart;
        end
    end

    // (I C + Q S) + j (Q C - I S)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rotated_real <= 17'd0;
            rotated_imag <= 17'd0;
            aligned <= 16'd0;
            result_valid <= 1'b0;
        end else begin
            rotated_real <= {second_ic[15], second_ic} + {second_qs[15], second_qs};
            rotated_imag <= {second_qc[15], second_qc} - {second_is[15], second_is};
            aligned <= second_sample;
            result_valid <= second_valid & ~restart;
        end
    end

endmodule
