module estimator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        restart,
    input  wire        cfg_mode,
    input  wire        scan_en,
    input  wire        start,
    input  wire        window_full_in,
    input  wire [95:0] sums,
    output reg  [3:0]  sum_select,
    output reg  [63:0] fe_estimate,
    output reg         fe_estimate_valid,
    output reg         window_full
);

    // vector sequence, one load and 16 iterations per baseline
    reg       prepare;
    reg       active;
    reg       loading;
    reg [3:0] iteration;
    reg [1:0] vector;
    reg [1:0] finished_vector;
    wire      last_iteration = active & ~loading & (iteration == 4'd15);
    wire      control_clk;

    clock_gate u_control_gate (
        .clk(clk),
        .enable(start | prepare | active | restart),
        .test_enable(scan_en),
        .gated_clk(control_clk)
    );

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            prepare <= 1'b0;
            active <= 1'b0;
            loading <= 1'b0;
            iteration <= 4'd0;
            vector <= 2'd0;
            finished_vector <= 2'd0;
            sum_select <= 4'd0;
        end else if (restart) begin
            prepare <= 1'b0;
            active <= 1'b0;
            loading <= 1'b0;
            iteration <= 4'd0;
            vector <= 2'd0;
            sum_select <= 4'd0;
        end else begin
            prepare <= start;
            if (prepare) begin
                active <= 1'b1;
                loading <= 1'b1;
                vector <= 2'd0;
            end else if (loading) begin
                loading <= 1'b0;
                iteration <= 4'd0;
            end else if (active) begin
                iteration <= iteration + 4'd1;
                if (last_iteration) begin
                    finished_vector <= vector;
                    if (vector == 2'd3) begin
                        active <= 1'b0;
                    end else begin
                        loading <= 1'b1;
                        vector <= vector + 2'd1;
                    end
                end
            end

            // the window registers its select, so the next baseline is selected two cycles before its load
            if (start)
                sum_select <= 4'b0001;
            else if (active & ~loading & (iteration == 4'd14))
                sum_select <= {sum_select[2:0], 1'b0};
        end
    end

    reg finished;
    reg choose;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            finished <= 1'b0;
            choose <= 1'b0;
        end else begin
            finished <= last_iteration & ~restart;
            choose <= finished & ~restart;
        end
    end

    // mode of the segment
    reg  mode;
    wire mode_clk;

    clock_gate u_mode_gate (
        .clk(clk),
        .enable(start),
        .test_enable(scan_en),
        .gated_clk(mode_clk)
    );

    always @(posedge mode_clk or negedge rst_n) begin
        if (!rst_n)
            mode <= 1'b0;
        else
            mode <= cfg_mode;
    end

    // engines
    // the lowest bit of the prompt phase lies below every branch step and is dropped
    wire [15:0] prompt_engine_phase;
    wire [15:0] aided_engine_phase;

    cordic u_prompt_engine (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .run(active),
        .load(loading),
        .iteration(iteration),
        .x_in(sums[95:72]),
        .y_in(sums[71:48]),
        .phase(prompt_engine_phase)
    );

    cordic u_aided_engine (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .run(active),
        .load(loading),
        .iteration(iteration),
        .x_in(sums[47:24]),
        .y_in(sums[23:0]),
        .phase(aided_engine_phase)
    );

    // phase capture
    reg  [15:1] prompt_phase;
    reg  [15:0] aided_phase;
    reg  [1:0]  chosen_vector;
    wire        phase_clk;

    clock_gate u_phase_gate (
        .clk(clk),
        .enable(finished),
        .test_enable(scan_en),
        .gated_clk(phase_clk)
    );

    always @(posedge phase_clk or negedge rst_n) begin
        if (!rst_n) begin
            prompt_phase <= 15'd0;
            aided_phase <= 16'd0;
            chosen_vector <= 2'd0;
        end else begin
            prompt_phase <= prompt_engine_phase[15:1];
            aided_phase <= aided_engine_phase;
            chosen_vector <= finished_vector;
        end
    end

    // branch choice
    // the candidates lie S = 2^16 / M apart, so only the offset of the data-aided phase from the
    // first candidate decides; the nearest branch leaves at most S/2 either way, and a tie at
    // exactly S/2 goes to the lower branch number
    wire [15:0] first_candidate = mode ? {2'b00, prompt_phase[15:2]} : {1'b0, prompt_phase[15:1]};
    wire [15:0] offset = first_candidate - aided_phase;

    wire [1:0]  qpsk_turn = offset[15:14];
    wire [13:0] qpsk_rest = offset[13:0];
    wire [1:0]  qpsk_above = -qpsk_turn;
    wire [1:0]  qpsk_below = ~qpsk_turn;
    wire        qpsk_tie = (qpsk_rest == 14'h2000) & (qpsk_turn == 2'd0);
    wire [1:0]  qpsk_branch = (~qpsk_rest[13] | qpsk_tie) ? qpsk_above : qpsk_below;

    wire        bpsk_turn = offset[15];
    wire [14:0] bpsk_rest = offset[14:0];
    wire        bpsk_tie = (bpsk_rest == 15'h4000);
    wire        bpsk_branch = ~bpsk_rest[14] ? bpsk_turn : (~bpsk_turn & ~bpsk_tie);

    wire [15:0] estimate = mode ? {qpsk_branch, prompt_phase[15:2]} : {bpsk_branch, prompt_phase[15:1]};

    // estimate holds and output
    wire [47:0] held;

    genvar b;
    generate
        for (b = 0; b < 3; b = b + 1) begin : hold
            wire        hold_clk;
            reg  [15:0] value;

            clock_gate u_hold_gate (
                .clk(clk),
                .enable(choose & (chosen_vector == b)),
                .test_enable(scan_en),
                .gated_clk(hold_clk)
            );

            always @(posedge hold_clk or negedge rst_n) begin
                if (!rst_n)
                    value <= 16'd0;
                else
                    value <= estimate;
            end

            assign held[16 * b +: 16] = value;
        end
    endgenerate

    wire complete = choose & (chosen_vector == 2'd3);
    wire output_clk;

    clock_gate u_output_gate (
        .clk(clk),
        .enable(complete),
        .test_enable(scan_en),
        .gated_clk(output_clk)
    );

    always @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            fe_estimate <= 64'd0;
            window_full <= 1'b0;
        end else begin
            fe_estimate <= {estimate, held};
            window_full <= window_full_in;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fe_estimate_valid <= 1'b0;
        else
            fe_estimate_valid <= complete & ~restart;
    end

endmodule
