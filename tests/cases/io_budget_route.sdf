(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "scripts/test_io_budget.py --generate")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT usb_clock\$tr_io/O \$gbuf\$usb/CLKI (400:450:500) (400:450:500))
        (INTERCONNECT \$gbuf\$usb/CLKO usb_data\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb/CLKO usb_data\[1\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb/CLKO usb_data\[2\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb/CLKO usb_data\[3\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb/CLKO usb_data\[4\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb/CLKO usb_data\[5\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb/CLKO usb_data\[6\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb/CLKO usb_data\[7\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb/CLKO usb_oe_n\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb/CLKO usb_rd_n\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb/CLKO usb_rxf_n\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb/CLKO usb_siwu_n\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb/CLKO usb_wr_n\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT usb_txe_n\$tr_io/O txe_LUT4_Z/A (2000:2250:2500) (2000:2250:2500))
        (INTERCONNECT txe_LUT4_Z/F usb_wr_n\$tr_io\$IOL/TXDATA0 (1000:1250:1500) (1000:1250:1500))
        (INTERCONNECT usb_txe_n\$tr_io/O txe_FF/M (1100:1150:1200) (1100:1150:1200))
        (INTERCONNECT u_pll_lr.u_pll/CLKOS2 \$gbuf\$sdram/CLKI (3000:3100:3200) (3000:3100:3200))
        (INTERCONNECT u_pll_lr.u_pll/CLKOS2 sdram_clock\$tr_io/I (1200:1300:1400) (1200:1300:1400))
        (INTERCONNECT u_pll_lr.u_pll/CLKOS3 \$gbuf\$capture/CLKI (800:850:900) (800:850:900))
        (INTERCONNECT \$gbuf\$sdram/CLKO sdram_cke\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO sdram_cs_n\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO sdram_ras_n\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO sdram_cas_n\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO sdram_we_n\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO sdram_ba\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO sdram_ba\[1\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO sdram_a\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO sdram_a\[1\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO sdram_a\[2\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO sdram_a\[3\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO sdram_a\[4\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO sdram_a\[5\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO sdram_a\[6\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO sdram_a\[7\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO sdram_a\[8\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO sdram_a\[9\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO sdram_a\[10\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO sdram_a\[11\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO sdram_a\[12\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO sdram_dqm\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO sdram_dqm\[1\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO sdram_dqm\[2\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO sdram_dqm\[3\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO dq_out_FF_0/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO dq_out_FF_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO dq_out_FF_2/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO dq_out_FF_3/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO dq_out_FF_4/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO dq_out_FF_5/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO dq_out_FF_6/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO dq_out_FF_7/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO dq_out_FF_8/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO dq_out_FF_9/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO dq_out_FF_10/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO dq_out_FF_11/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO dq_out_FF_12/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO dq_out_FF_13/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO dq_out_FF_14/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO dq_out_FF_15/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO dq_out_FF_16/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO dq_out_FF_17/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO dq_out_FF_18/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO dq_out_FF_19/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO dq_out_FF_20/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO dq_out_FF_21/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO dq_out_FF_22/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO dq_out_FF_23/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO dq_out_FF_24/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO dq_out_FF_25/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO dq_out_FF_26/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO dq_out_FF_27/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO dq_out_FF_28/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO dq_out_FF_29/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO dq_out_FF_30/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sdram/CLKO dq_out_FF_31/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$capture/CLKO sdram_dq\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$capture/CLKO sdram_dq\[1\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$capture/CLKO sdram_dq\[2\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$capture/CLKO sdram_dq\[3\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$capture/CLKO sdram_dq\[4\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$capture/CLKO sdram_dq\[5\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$capture/CLKO sdram_dq\[6\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$capture/CLKO sdram_dq\[7\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$capture/CLKO sdram_dq\[8\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$capture/CLKO sdram_dq\[9\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$capture/CLKO sdram_dq\[10\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$capture/CLKO sdram_dq\[11\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$capture/CLKO sdram_dq\[12\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$capture/CLKO sdram_dq\[13\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$capture/CLKO sdram_dq\[14\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$capture/CLKO sdram_dq\[15\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$capture/CLKO sdram_dq\[16\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$capture/CLKO sdram_dq\[17\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$capture/CLKO sdram_dq\[18\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$capture/CLKO sdram_dq\[19\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$capture/CLKO sdram_dq\[20\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$capture/CLKO sdram_dq\[21\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$capture/CLKO sdram_dq\[22\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$capture/CLKO sdram_dq\[23\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$capture/CLKO sdram_dq\[24\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$capture/CLKO sdram_dq\[25\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$capture/CLKO sdram_dq\[26\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$capture/CLKO sdram_dq\[27\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$capture/CLKO sdram_dq\[28\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$capture/CLKO sdram_dq\[29\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$capture/CLKO sdram_dq\[30\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$capture/CLKO sdram_dq\[31\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$usb)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$sdram)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$capture)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE txe_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (150:165:180) (150:165:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE txe_FF)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
)
