(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT clk_tx90\$tr_io/O \$gbuf\$clk_tx90/CLKI (250:250:250) (250:250:250))
        (INTERCONNECT clk_sys\$tr_io/O \$gbuf\$clk_sys/CLKI (250:250:250) (250:250:250))
        (INTERCONNECT \$gbuf\$clk_tx90/CLKO fifo_data_reg/CLK (100:110:120) (100:110:120))
        (INTERCONNECT \$gbuf\$clk_tx90/CLKO request_reg/CLK (100:110:120) (100:110:120))
        (INTERCONNECT \$gbuf\$clk_tx90/CLKO reset_request_reg/CLK (100:110:120) (100:110:120))
        (INTERCONNECT \$gbuf\$clk_sys/CLKO read_data_reg/CLK (50:60:70) (50:60:70))
        (INTERCONNECT \$gbuf\$clk_sys/CLKO handshake_sync.chain_TRELLIS_FF_Q/CLK (50:60:70) (50:60:70))
        (INTERCONNECT \$gbuf\$clk_sys/CLKO handshake_sync.data_out_TRELLIS_FF_Q/CLK (50:60:70) (50:60:70))
        (INTERCONNECT \$gbuf\$clk_sys/CLKO reset_catch.chain_TRELLIS_FF_Q/CLK (50:60:70) (50:60:70))
        (INTERCONNECT \$gbuf\$clk_sys/CLKO reset_catch.reset_out_TRELLIS_FF_Q/CLK (50:60:70) (50:60:70))
        (INTERCONNECT fifo_data_reg/Q data_lut/A (2000:2300:2600) (2000:2300:2600))
        (INTERCONNECT din\$tr_io/O data_lut/B (500:550:600) (500:550:600))
        (INTERCONNECT data_lut/F read_data_reg/DI (2500:2800:3100) (2500:2800:3100))
        (INTERCONNECT request_reg/Q handshake_sync.chain_TRELLIS_FF_Q/M (1200:1350:1500) (1200:1350:1500))
        (INTERCONNECT handshake_sync.chain_TRELLIS_FF_Q/Q handshake_sync.data_out_TRELLIS_FF_Q/M (150:165:180) (150:165:180))
        (INTERCONNECT reset_request_reg/Q reset_catch.chain_TRELLIS_FF_Q/LSR (7800:7900:8024) (7800:7900:8024))
        (INTERCONNECT reset_request_reg/Q reset_catch.reset_out_TRELLIS_FF_Q/LSR (7500:7700:7900) (7500:7700:7900))
        (INTERCONNECT reset_catch.chain_TRELLIS_FF_Q/Q reset_catch.reset_out_TRELLIS_FF_Q/M (150:165:180) (150:165:180))
        (INTERCONNECT read_data_reg/Q dout\$tr_io/I (900:990:1080) (900:990:1080))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE clk_tx90\$tr_io)
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk_tx90)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE clk_sys\$tr_io)
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk_sys)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE din\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE fifo_data_reg)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE request_reg)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE reset_request_reg)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE data_lut)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (90:99:108) (90:99:108))
        (IOPATH B F (95:104:113) (95:104:113))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE read_data_reg)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE handshake_sync.chain_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (213:222:232))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE handshake_sync.data_out_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (213:222:232))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE reset_catch.chain_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE reset_catch.reset_out_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (213:222:232))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE dout\$tr_io)
    )
)
