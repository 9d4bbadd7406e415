module window (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        restart,
    input  wire [7:0]  cfg_window,
    input  wire        scan_en,
    input  wire        transfer_valid,
    input  wire [15:0] transfer_data,
    input  wire        sum_select,
    input  wire [95:0] sum_chain_in,
    output wire [95:0] sum_chain_out,
    output reg         full
);

    // sequence of one segment, from the first piece to the last field update
    reg        memory_enable;
    reg        memory_write;
    reg        capture_pending;
    reg        updating;
    reg  [1:0] piece;
    reg  [1:0] field;
    wire       first_piece = transfer_valid & (piece == 2'd0);
    wire       last_piece = transfer_valid & (piece == 2'd3);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_enable <= 1'b0;
            memory_write <= 1'b0;
            capture_pending <= 1'b0;
            updating <= 1'b0;
        end else begin
            memory_enable <= ~restart & ((first_piece & full) | last_piece);
            memory_write <= ~restart & last_piece;
            capture_pending <= memory_enable & ~memory_write;
            if (restart)
                updating <= 1'b0;
            else if (last_piece)
                updating <= 1'b1;
            else if (field == 2'd3)
                updating <= 1'b0;
        end
    end

    // word assembly, which also feeds the fields to the sum update one after the other
    reg  [63:0] write_data;
    reg  [7:0]  memory_address;
    reg  [7:0]  write_pointer;
    wire [7:0]  read_address = write_pointer + ~cfg_window;
    wire        word_clk;

    clock_gate u_word_gate (
        .clk(clk),
        .enable(transfer_valid | updating | restart),
        .test_enable(scan_en),
        .gated_clk(word_clk)
    );

    // the address is reloaded on every edge of this clock, with the read address held until the last piece
    always @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            piece <= 2'd0;
            field <= 2'd0;
            write_data <= 64'd0;
            memory_address <= 8'd0;
        end else if (restart) begin
            piece <= 2'd0;
            field <= 2'd0;
        end else begin
            piece <= piece + {1'b0, transfer_valid};
            field <= field + {1'b0, updating};
            write_data <= {write_data[47:0], transfer_data};
            memory_address <= last_piece ? write_pointer : read_address;
        end
    end

    // memory and read capture on one clock branch
    wire        memory_clk;
    wire [63:0] memory_read_data;
    reg  [63:0] read_word;

    clock_gate u_memory_gate (
        .clk(clk),
        .enable(memory_enable | capture_pending),
        .test_enable(scan_en),
        .gated_clk(memory_clk)
    );

    sram_256x64 u_memory (
        .clk(memory_clk),
        .enable(memory_enable),
        .write(memory_write),
        .address(memory_address),
        .write_data(write_data),
        .read_data(memory_read_data)
    );

    // read data straight into the capture flip-flops, which share the memory's clock branch
    always @(posedge memory_clk or negedge rst_n) begin
        if (!rst_n)
            read_word <= 64'd0;
        else
            read_word <= memory_read_data;
    end

    // pointer and fill state, updated in the write cycle
    wire pointer_clk;

    clock_gate u_pointer_gate (
        .clk(clk),
        .enable(memory_write | restart),
        .test_enable(scan_en),
        .gated_clk(pointer_clk)
    );

    always @(posedge pointer_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 8'd0;
            full <= 1'b0;
        end else if (restart) begin
            write_pointer <= 8'd0;
            full <= 1'b0;
        end else begin
            write_pointer <= write_pointer + 8'd1;
            if (!full)
                full <= (write_pointer == cfg_window);
        end
    end

    // running sums, one field per cycle through a single adder while the sums rotate
    // the update starts in the write cycle and runs on for three more cycles, and the full flag
    // changes at the first of them, so the subtraction uses the value latched with the read
    // The three operands are first reduced to two by a carry-save stage, with the subtraction's +1 in the free
    // low carry bit, and the two are added with a carry select at bit 12, which halves the ripple that the
    // single 24-bit add gave (26 carry stages, the slowest path of the block at the slow corner).
    reg  [95:0] sums;
    reg         subtract;
    reg  [15:0] removed;
    wire [15:0] added = write_data[63:48];
    wire [23:0] operand_sum = sums[95:72];
    wire [23:0] operand_added = {{8{added[15]}}, added};
    wire [23:0] operand_removed = ~{{8{removed[15]}}, removed};
    wire [23:0] partial_sum = operand_sum ^ operand_added ^ operand_removed;
    wire [23:0] partial_carry = {(operand_sum[22:0] & operand_added[22:0]) | (operand_sum[22:0] & operand_removed[22:0])
                                 | (operand_added[22:0] & operand_removed[22:0]), 1'b1};
    wire [12:0] low_half = {1'b0, partial_sum[11:0]} + {1'b0, partial_carry[11:0]};
    wire [11:0] high_half = partial_sum[23:12] + partial_carry[23:12];
    wire [11:0] high_half_carried = partial_sum[23:12] + partial_carry[23:12] + 12'd1;
    wire [23:0] updated = {low_half[12] ? high_half_carried : high_half, low_half[11:0]};
    wire        sum_clk;

    // the field to subtract is selected a cycle ahead, so the update itself has no field select
    wire [1:0] next_field = updating ? field + 2'd1 : 2'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            removed <= 16'd0;
        end else if (!subtract) begin
            removed <= 16'd0;
        end else begin
            case (next_field)
                2'd0:    removed <= read_word[63:48];
                2'd1:    removed <= read_word[47:32];
                2'd2:    removed <= read_word[31:16];
                default: removed <= read_word[15:0];
            endcase
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            subtract <= 1'b0;
        else if (first_piece)
            subtract <= full;
    end

    clock_gate u_sum_gate (
        .clk(clk),
        .enable(updating | restart),
        .test_enable(scan_en),
        .gated_clk(sum_clk)
    );

    always @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n)
            sums <= 96'd0;
        else if (restart)
            sums <= 96'd0;
        else
            sums <= {sums[71:0], updated};
    end

    // shared bus towards the estimator
    reg select;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            select <= 1'b0;
        else
            select <= sum_select;
    end

    assign sum_chain_out = sum_chain_in | (sums & {96{select}});

endmodule
