`timescale 1ns / 1fs

module four_state_tb;

    real core_period;
    real reg_period;
    reg  clk_core;
    reg  clk_reg;

    reg          rst_core_n;
    reg          rst_reg_n;
    reg          tl_valid;
    reg  [63:0]  tl_data;
    reg          fetch_ready;
    reg          fill_valid;
    reg  [5:0]   fill_tag;
    reg  [255:0] fill_data;
    reg          prim_ready;
    reg          reg_req;
    reg          reg_write;
    reg  [11:0]  reg_addr;
    reg  [31:0]  reg_wdata;
    reg          scan_en;
    reg          test_mode;
    reg  [20:0]  scan_in;

    wire         tl_ready;
    wire         fetch_valid;
    wire [63:0]  fetch_data;
    wire         prim_valid;
    wire [255:0] prim_data;
    wire         reg_ack;
    wire [31:0]  reg_rdata;
    wire [20:0]  scan_out;

    mcs_top dut (
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .tl_valid    (tl_valid),
        .tl_ready    (tl_ready),
        .tl_data     (tl_data),
        .fetch_valid (fetch_valid),
        .fetch_ready (fetch_ready),
        .fetch_data  (fetch_data),
        .fill_valid  (fill_valid),
        .fill_tag    (fill_tag),
        .fill_data   (fill_data),
        .prim_valid  (prim_valid),
        .prim_ready  (prim_ready),
        .prim_data   (prim_data),
        .clk_reg     (clk_reg),
        .rst_reg_n   (rst_reg_n),
        .reg_req     (reg_req),
        .reg_ack     (reg_ack),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_rdata   (reg_rdata),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // clocks
    initial begin
        core_period = 0.9375;
        clk_core = 1'b0;
        forever #(core_period / 2.0) clk_core = !clk_core;
    end

    initial begin
        reg_period = 5.0;
        clk_reg = 1'b0;
        forever #(reg_period / 2.0) clk_reg = !clk_reg;
    end

    // unknown control outputs
    reg     watch_core;
    reg     watch_reg;
    integer unknowns;
    integer core_checks;
    integer reg_checks;

    initial begin
        watch_core = 1'b0;
        watch_reg = 1'b0;
        unknowns = 0;
        core_checks = 0;
        reg_checks = 0;
    end

    always @(negedge clk_core) begin
        if (watch_core) begin
            core_checks = core_checks + 1;
            if (^{tl_ready, fetch_valid, prim_valid} === 1'bx) begin
                unknowns = unknowns + 1;
                if (unknowns <= 10) begin
                    $display("unknown at %0.3f ns: tl_ready %b fetch_valid %b prim_valid %b",
                             $realtime, tl_ready, fetch_valid, prim_valid);
                end
            end
        end
    end

    always @(negedge clk_reg) begin
        if (watch_reg) begin
            reg_checks = reg_checks + 1;
            if (reg_ack === 1'bx) begin
                unknowns = unknowns + 1;
                if (unknowns <= 10) begin
                    $display("unknown at %0.3f ns: reg_ack %b", $realtime, reg_ack);
                end
            end
        end
    end

    integer failures;
    integer cycles;

    task fail;
        input [8*64-1:0] message;
        begin
            failures = failures + 1;
            $display("error at %0.3f ns: %0s", $realtime, message);
        end
    endtask

    task core_edges;
        input integer count;
        begin
            repeat (count) @(posedge clk_core);
            #(core_period / 4.0);
        end
    endtask

    task reg_edges;
        input integer count;
        begin
            repeat (count) @(posedge clk_reg);
            #(reg_period / 4.0);
        end
    endtask

    task idle_inputs;
        begin
            tl_valid = 1'b0;
            tl_data = {64{1'bx}};
            fetch_ready = 1'b1;
            fill_valid = 1'b0;
            fill_tag = {6{1'bx}};
            fill_data = {256{1'bx}};
            prim_ready = 1'b1;
            reg_req = 1'b0;
            reg_write = 1'bx;
            reg_addr = {12{1'bx}};
            reg_wdata = {32{1'bx}};
            scan_in = {21{1'bx}};
        end
    endtask

    // Both resets fall just after a clk_reg edge and stay low for exactly their minimum lengths.
    // Outputs are watched from the third edge of their clock after the fall, the first at which
    // the specification has them held.
    task reset_both;
        begin
            @(posedge clk_reg);
            #0.1;
            rst_core_n = 1'b0;
            rst_reg_n = 1'b0;
            fork
                #(2.0 * core_period) rst_core_n = 1'b1;
                #(2.0 * reg_period) rst_reg_n = 1'b1;
                begin
                    repeat (3) @(posedge clk_core);
                    #0.1 watch_core = 1'b1;
                end
                begin
                    repeat (3) @(posedge clk_reg);
                    #0.1 watch_reg = 1'b1;
                end
            join
        end
    endtask

    task expect_tl_ready;
        begin
            cycles = 0;
            while (tl_ready !== 1'b1 && cycles < 40) begin
                core_edges(1);
                cycles = cycles + 1;
            end
            if (tl_ready !== 1'b1) fail("tl_ready did not rise after reset");
        end
    endtask

    task read_id;
        begin
            reg_edges(1);
            reg_addr = 12'h000;
            reg_write = 1'b0;
            reg_req = 1'b1;
            cycles = 0;
            while (reg_ack !== 1'b1 && cycles < 40) begin
                reg_edges(1);
                cycles = cycles + 1;
            end
            if (reg_ack !== 1'b1) begin
                fail("no reg_ack to a read of ID");
            end else if (reg_rdata !== 32'h4D435301) begin
                fail("ID read wrong");
            end
            reg_req = 1'b0;
            cycles = 0;
            while (reg_ack !== 1'b0 && cycles < 40) begin
                reg_edges(1);
                cycles = cycles + 1;
            end
            if (reg_ack !== 1'b0) fail("reg_ack did not fall");
            reg_addr = {12{1'bx}};
            reg_write = 1'bx;
        end
    endtask

    // One reference to a new cluster is a miss, so it is placed and its page requested once the
    // core's quiet time ends. No fill follows, and the staging macros stay unknown.
    task one_reference;
        begin
            @(negedge clk_core);
            tl_data = 64'h0;
            tl_data[31:0] = 32'h0000_1234;
            tl_data[47:32] = 16'h0007;
            tl_data[52:48] = 5'd0;
            tl_data[53] = 1'b1;
            tl_valid = 1'b1;
            @(posedge clk_core);
            while (tl_ready !== 1'b1) @(posedge clk_core);
            #(core_period / 4.0);
            tl_valid = 1'b0;
            tl_data = {64{1'bx}};
            cycles = 0;
            while (fetch_valid !== 1'b1 && cycles < 700) begin
                core_edges(1);
                cycles = cycles + 1;
            end
            if (fetch_valid !== 1'b1) fail("no fetch request for a missed reference");
            core_edges(40);
        end
    endtask

    initial begin
        failures = 0;

        // power-up: state and every input unknown
        rst_core_n = 1'bx;
        rst_reg_n = 1'bx;
        scan_en = 1'bx;
        test_mode = 1'bx;
        tl_valid = 1'bx;
        tl_data = {64{1'bx}};
        fetch_ready = 1'bx;
        fill_valid = 1'bx;
        fill_tag = {6{1'bx}};
        fill_data = {256{1'bx}};
        prim_ready = 1'bx;
        reg_req = 1'bx;
        reg_write = 1'bx;
        reg_addr = {12{1'bx}};
        reg_wdata = {32{1'bx}};
        scan_in = {21{1'bx}};
        #12.0;

        // first reset in func
        scan_en = 1'b0;
        test_mode = 1'b0;
        idle_inputs;
        reset_both;
        core_edges(8);
        expect_tl_ready;
        read_id;
        one_reference;
        $display("func reset: %0d core and %0d register checks, %0d unknown", core_checks, reg_checks, unknowns);

        // The RTL has no scan muxes, so a shift with every data input unknown only leaves the
        // state unknown, as any scan load would.
        watch_core = 1'b0;
        watch_reg = 1'b0;
        core_edges(1);
        core_period = 10.0;
        reg_period = 10.0;
        test_mode = 1'b1;
        scan_en = 1'b1;
        tl_valid = 1'bx;
        fetch_ready = 1'bx;
        fill_valid = 1'bx;
        prim_ready = 1'bx;
        reg_req = 1'bx;
        core_edges(30);

        // leave shift
        rst_core_n = 1'b0;
        rst_reg_n = 1'b0;
        scan_en = 1'b0;
        idle_inputs;
        core_edges(2);
        reg_edges(2);
        test_mode = 1'b0;
        watch_core = 1'b1;
        watch_reg = 1'b1;
        core_period = 0.9375;
        reg_period = 5.0;
        reset_both;
        core_edges(8);
        expect_tl_ready;
        read_id;
        one_reference;
        $display("after shift: %0d core and %0d register checks, %0d unknown", core_checks, reg_checks, unknowns);

        if (failures == 0 && unknowns == 0 && core_checks > 0 && reg_checks > 0) begin
            $display("FOUR-STATE PASS");
        end else begin
            $display("FOUR-STATE FAIL: %0d unknown, %0d other errors", unknowns, failures);
        end
        $finish;
    end

    // watchdog
    initial begin
        #20000.0;
        $display("FOUR-STATE FAIL: watchdog");
        $finish;
    end

endmodule
