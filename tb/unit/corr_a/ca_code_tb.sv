// C/A code testbench

module ca_code_tb;

    // First ten chips of every PRN in octal, from the GPS interface specification
    localparam logic [9:0] FIRST_CHIPS [1:32] = '{
        10'o1440, 10'o1620, 10'o1710, 10'o1744, 10'o1133, 10'o1455, 10'o1131, 10'o1454,
        10'o1626, 10'o1504, 10'o1642, 10'o1750, 10'o1764, 10'o1772, 10'o1775, 10'o1776,
        10'o1156, 10'o1467, 10'o1633, 10'o1715, 10'o1746, 10'o1763, 10'o1063, 10'o1706,
        10'o1743, 10'o1761, 10'o1770, 10'o1774, 10'o1127, 10'o1453, 10'o1625, 10'o1712
    };

    logic [5:0] prn;
    logic [9:0] g1;
    logic [9:0] g2;
    logic       chip;
    logic [9:0] g1_next;
    logic [9:0] g2_next;

    ca_code dut (
        .prn     (prn),
        .g1      (g1),
        .g2      (g2),
        .chip    (chip),
        .g1_next (g1_next),
        .g2_next (g2_next)
    );

    initial begin
        int     errors;
        int     file;
        string  path;
        logic   corrupt;
        logic [9:0] first;
        logic [9:0] expected;

        errors  = 0;
        corrupt = $test$plusargs("corrupt");
        if (!$value$plusargs("chips=%s", path))
            path = "chips.txt";
        file = $fopen(path, "w");
        if (file == 0) begin
            $display("FAIL cannot open %s", path);
            $fatal(1);
        end

        for (int p = 1; p <= 32; p++) begin
            prn = 6'(p);
            g1  = '1;
            g2  = '1;
            first = '0;
            $fwrite(file, "%0d ", p);

            // Step through one code period
            for (int i = 0; i < 1023; i++) begin
                #1;
                if (i < 10)
                    first = {first[8:0], chip};
                $fwrite(file, "%0d", chip);
                g1 = g1_next;
                g2 = g2_next;
                #1;
                if (i < 1022 && g1 == '1 && g2 == '1) begin
                    $display("FAIL PRN %0d returns to its initial state after %0d chips", p, i + 1);
                    errors++;
                end
            end
            $fwrite(file, "\n");

            // Check the period and the first chips
            if (g1 != '1 || g2 != '1) begin
                $display("FAIL PRN %0d does not return to its initial state after 1023 chips", p);
                errors++;
            end
            // A corrupted table entry shows that the comparison can fail
            expected = corrupt && p == 7 ? FIRST_CHIPS[p] ^ 10'd1 : FIRST_CHIPS[p];
            if (first != expected) begin
                $display("FAIL PRN %0d first chips %o, expected %o", p, first, expected);
                errors++;
            end
            if (p % 8 == 0)
                $display("checked PRN %0d to %0d", p - 7, p);
        end

        $fclose(file);
        if (errors == 0)
            $display("PASS ca_code");
        else
            $display("FAIL ca_code, %0d errors", errors);
        $finish;
    end

endmodule
