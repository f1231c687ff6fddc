// Unknown-value probe of one signal

`timescale 1ns / 1ps

module xcheck_probe #(
    parameter BOUNDARY  = "",
    parameter SIGNAL    = "",
    parameter DOMAIN    = "",
    parameter QUALIFIER = "",
    parameter QUALIFIED = 0,
    parameter ORDER     = 0
) (
    input logic         clock,
    input logic         armed,
    input logic         qualifier,
    input logic [287:0] value
);

    longint  checked = 0;
    longint  bad = 0;
    realtime first_bad;
    realtime first_checked;

    // Sample on the edges of the signal's own clock once its domain has left reset
    // A qualified data bus counts only the edges on which its qualifier is 1.
    always @(posedge clock)
        if (armed === 1'b1 && qualifier === 1'b1) begin
            if (checked == 0)
                first_checked = $realtime;
            checked++;
            if (^value === 1'bx) begin
                if (bad == 0) begin
                    first_bad = $realtime;
                    $display("     X or Z on %s (%s) at %0.3f us: %h", SIGNAL, BOUNDARY, $realtime / 1000.0, value);
                end
                bad++;
            end
        end

    // Report when the bench asks, in the order of the probe list
    always @(tb_xcheck.report) begin
        #(ORDER * 0.001);
        if (checked > 0 && bad == 0) begin
            tb_xcheck.passed++;
            if (QUALIFIED)
                $display("ok   %s: %s never X or Z while %s, %0d %s edges from %0.3f us", BOUNDARY, SIGNAL, QUALIFIER,
                         checked, DOMAIN, first_checked / 1000.0);
            else
                $display("ok   %s: %s never X or Z, %0d %s edges from %0.3f us", BOUNDARY, SIGNAL, checked, DOMAIN,
                         first_checked / 1000.0);
        end else if (checked == 0) begin
            tb_xcheck.failed++;
            if (QUALIFIED)
                $display("FAIL %s: %s never checked, %s never held", BOUNDARY, SIGNAL, QUALIFIER);
            else
                $display("FAIL %s: %s never checked, the %s domain never left reset", BOUNDARY, SIGNAL, DOMAIN);
        end else begin
            tb_xcheck.failed++;
            $display("FAIL %s: %s X or Z on %0d of %0d %s edges, first at %0.3f us", BOUNDARY, SIGNAL, bad, checked,
                     DOMAIN, first_bad / 1000.0);
        end
    end

endmodule
