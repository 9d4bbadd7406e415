module cordic (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        run,
    input  wire        load,
    input  wire [3:0]  iteration,
    input  wire [23:0] x_in,
    input  wire [23:0] y_in,
    output wire [15:0] phase
);

    reg [25:0] x;
    reg [25:0] y;
    reg [19:0] z;

    // angle table, 2^20 atan(2^-i) / 2 pi rounded
    reg [17:0] angle;

    always @(*) begin
        case (iteration)
            4'd0:    angle = 18'd131072;
            4'd1:    angle = 18'd77376;
            4'd2:    angle = 18'd40884;
            4'd3:    angle = 18'd20753;
            4'd4:    angle = 18'd10417;
            4'd5:    angle = 18'd5213;
            4'd6:    angle = 18'd2607;
            4'd7:    angle = 18'd1304;
            4'd8:    angle = 18'd652;
            4'd9:    angle = 18'd326;
            4'd10:   angle = 18'd163;
            4'd11:   angle = 18'd81;
            4'd12:   angle = 18'd41;
            4'd13:   angle = 18'd20;
            4'd14:   angle = 18'd10;
            default: angle = 18'd5;
        endcase
    end

    // barrel shifters
    wire [25:0] x_shifted = $signed(x) >>> iteration;
    wire [25:0] y_shifted = $signed(y) >>> iteration;

    // on load the same adders form the pre-rotation, 0 + x_in or 0 - x_in
    wire        x_in_negative = x_in[23];
    wire        y_negative = y[25];
    wire [25:0] x_base = load ? 26'd0 : x;
    wire [25:0] y_base = load ? 26'd0 : y;
    wire [25:0] x_term = load ? {{2{x_in[23]}}, x_in} : y_shifted;
    wire [25:0] y_term = load ? {{2{y_in[23]}}, y_in} : x_shifted;
    wire        x_subtract = load ? x_in_negative : y_negative;
    wire        y_subtract = load ? x_in_negative : ~y_negative;

    // one adder each, subtraction by inverted operand and carry-in
    wire [25:0] x_sum = x_base + (x_term ^ {26{x_subtract}}) + {25'd0, x_subtract};
    wire [25:0] y_sum = y_base + (y_term ^ {26{y_subtract}}) + {25'd0, y_subtract};
    wire [19:0] z_sum = z + ({2'b00, angle} ^ {20{y_negative}}) + {19'd0, y_negative};

    wire engine_clk;

    clock_gate u_engine_gate (
        .clk(clk),
        .enable(run),
        .test_enable(scan_en),
        .gated_clk(engine_clk)
    );

    always @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            x <= 26'd0;
            y <= 26'd0;
            z <= 20'd0;
        end else begin
            x <= x_sum;
            y <= y_sum;
            z <= load ? {x_in_negative, 19'd0} : z_sum;
        end
    end

    // round to 16 bits of a turn
    assign phase = z[19:4] + {15'd0, z[3]};

endmodule
