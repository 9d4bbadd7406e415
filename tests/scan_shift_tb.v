`timescale 1ns/10ps

module scan_shift_tb;

    localparam CHAINS = 16;
    localparam WINDOW = 256;
    localparam LONGEST = 1024;
    localparam CYCLES = LONGEST + WINDOW;
    localparam PERIOD = 40.0;

    reg clk;
    reg hclk;
    reg [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;
    wire [63:0] fe_estimate;
    wire fe_estimate_valid;
    wire [31:0] ahb_hrdata;
    wire ahb_hreadyout;
    wire ahb_hresp;

    mendoza_ace dut (
        .clk(clk),
        .rst_n(1'b1),
        .fe_sample(80'd0),
        .fe_sample_valid(1'b0),
        .fe_estimate(fe_estimate),
        .fe_estimate_valid(fe_estimate_valid),
        .hclk(hclk),
        .ahb_hresetn(1'b1),
        .ahb_hsel(1'b0),
        .ahb_haddr(12'd0),
        .ahb_htrans(2'd0),
        .ahb_hwrite(1'b0),
        .ahb_hsize(3'd0),
        .ahb_hburst(3'd0),
        .ahb_hprot(4'd0),
        .ahb_hwdata(32'd0),
        .ahb_hready(1'b1),
        .ahb_hrdata(ahb_hrdata),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hresp(ahb_hresp),
        .scan_en(1'b1),
        .scan_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // shift clocks
    // Both chains' clocks run at the shift period, in phase, as the tester drives them.
    initial begin
        clk = 1'b0;
        hclk = 1'b0;
        forever begin
            #(PERIOD / 2);
            clk = ~clk;
            hclk = ~hclk;
        end
    end

    reg [CHAINS-1:0] sent [0:CYCLES-1];
    reg [CHAINS-1:0] seen [0:CYCLES-1];
    reg [15:0] lfsr [0:CHAINS-1];
    integer chain;
    integer cycle;
    integer length;
    integer offset;
    integer found;
    integer matched;
    integer failures;
    integer expected;
    reg [8*16:1] plusarg;

    // flush
    // Every chain gets its own pseudo-random sequence. scan_in changes at the falling edge, and scan_out is
    // sampled just before the next rising edge, so a chain of n flip-flops returns bit c at cycle c + n - 1.
    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            lfsr[chain] = 16'hace1 ^ (chain * 16'h1357);
        end
        scan_in = {CHAINS{1'b0}};
        @(negedge clk);
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                scan_in[chain] = lfsr[chain][0];
                lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
            end
            sent[cycle] = scan_in;
            @(posedge clk);
            #(PERIOD / 4);
            seen[cycle] = scan_out;
            @(negedge clk);
        end

        // length of each chain
        // The length is the delay at which the last WINDOW bits out equal the bits in. A chain whose
        // output never matches, or holds X, is broken.
        failures = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            found = 0;
            for (length = 1; length <= LONGEST && found == 0; length = length + 1) begin
                matched = 1;
                for (offset = 0; offset < WINDOW; offset = offset + 1) begin
                    cycle = CYCLES - WINDOW + offset;
                    if (seen[cycle][chain] !== sent[cycle - length + 1][chain]) begin
                        matched = 0;
                    end
                end
                if (matched == 1) begin
                    found = length;
                end
            end
            $sformat(plusarg, "length%0d=%%d", chain);
            if (!$value$plusargs(plusarg, expected)) begin
                expected = -1;
            end
            if (found == 0) begin
                $display("FAIL chain %0d: scan_out never returns the flushed pattern", chain);
                failures = failures + 1;
            end else if (found != expected) begin
                $display("FAIL chain %0d: shifts %0d flip-flops, the netlist has %0d", chain, found, expected);
                failures = failures + 1;
            end else begin
                $display("PASS chain %0d: %0d flip-flops", chain, found);
            end
        end
        if (failures == 0) begin
            $display("PASS scan shift: %0d chains flushed", CHAINS);
        end else begin
            $display("FAIL scan shift: %0d of %0d chains broken", failures, CHAINS);
        end
        $finish;
    end

endmodule
