VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dbb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3595680 737100 ) ;
ROW ROW_1_1 CoreSite 10080 15120 FS DO 1114 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 10080 143640 FS DO 7449 BY 1 STEP 480 0 ;
ROW ROW_188_1 CoreSite 10080 721980 N DO 2791 BY 1 STEP 480 0 ;
ROW ROW_0_1 CoreSite 10080 11340 N DO 1114 BY 1 STEP 480 0 ;
COMPONENTS 21 ;
    - u_decode.u_deinterleaver.ileave.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1359840 606980 ) N + HALO 10000 10000 10000 10000 ;
    - u_decode.u_viterbi.surv0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1796480 606980 ) N + HALO 10000 10000 10000 10000 ;
    - u_decode.u_viterbi.surv1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 2600960 606980 ) N + HALO 10000 10000 10000 10000 ;
    - u_search.cap_a0.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 554880 11340 ) FS + HALO 10000 10000 10000 10000 ;
    - u_search.cap_a1.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1171360 11340 ) FS + HALO 10000 10000 10000 10000 ;
    - u_search.cap_b0.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1827840 11340 ) FS + HALO 10000 10000 10000 10000 ;
    - u_search.cap_b1.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 2444320 11340 ) FS + HALO 10000 10000 10000 10000 ;
    - acq_bin\[0\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 2536359 346890 ) N ;
    - acq_bin\[1\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 2550495 338179 ) N ;
    - acq_bin\[2\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 2535569 339634 ) N ;
    - acq_bin\[3\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 2521207 335523 ) N ;
    - acq_bin\[4\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 2518050 325726 ) N ;
    - acq_bin\[5\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 2533382 305460 ) N ;
    - acq_n0\[11\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 1950563 213727 ) N ;
    - acq_n0\[12\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 1931575 207212 ) N ;
    - acq_n0\[13\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 1903509 195114 ) N ;
    - acq_n0\[14\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 1881545 195411 ) N ;
    - acq_n0\[15\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 1877868 202948 ) N ;
    - acq_n0\[16\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 1805218 222744 ) N ;
    - _41511_ sg13g2_nand2_1 + PLACED ( 261642 216988 ) N ;
    - _41537_ sg13g2_nand2_1 + PLACED ( 262969 164111 ) N ;
END COMPONENTS
PINS 60 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -357635 ) ( 1100 357635 )
        + LAYER TopMetal1 ( -76700 -357635 ) ( -74500 357635 )
        + FIXED ( 3539080 368755 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -68670 ) ( 1100 68670 )
        + LAYER TopMetal1 ( 1786800 -68670 ) ( 1789000 646600 )
        + FIXED ( 1788980 79380 ) N ;
    - agc_gain[0] + NET agc_gain[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 501120 360 ) N ;
    - agc_gain[1] + NET agc_gain[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 503520 360 ) N ;
    - agc_gain[2] + NET agc_gain[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 505920 360 ) N ;
    - agc_gain[3] + NET agc_gain[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 508320 360 ) N ;
    - agc_gain[4] + NET agc_gain[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 539520 360 ) N ;
    - agc_gain[5] + NET agc_gain[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 541920 360 ) N ;
    - byte_data[0] + NET byte_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 3419520 736740 ) N ;
    - byte_data[1] + NET byte_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 3417120 736740 ) N ;
    - byte_data[2] + NET byte_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 3414720 736740 ) N ;
    - byte_data[3] + NET byte_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 3412320 736740 ) N ;
    - byte_data[4] + NET byte_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 3409920 736740 ) N ;
    - byte_data[5] + NET byte_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 3407520 736740 ) N ;
    - byte_data[6] + NET byte_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 3405120 736740 ) N ;
    - byte_data[7] + NET byte_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 3402720 736740 ) N ;
    - byte_ready + NET byte_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 3436320 736740 ) N ;
    - byte_valid + NET byte_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 3397920 736740 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1773120 360 ) N ;
    - ring_capture + NET ring_capture + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 3400320 736740 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 3421920 736740 ) N ;
    - ring_in + NET ring_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 3424320 736740 ) N ;
    - ring_out + NET ring_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 3426720 736740 ) N ;
    - ring_rst_n + NET ring_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 3429120 736740 ) N ;
    - ring_shift + NET ring_shift + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 3431520 736740 ) N ;
    - ring_update + NET ring_update + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 3433920 736740 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1797120 360 ) N ;
    - rx_i[0] + NET rx_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 522720 360 ) N ;
    - rx_i[1] + NET rx_i[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 520320 360 ) N ;
    - rx_i[2] + NET rx_i[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 517920 360 ) N ;
    - rx_i[3] + NET rx_i[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 515520 360 ) N ;
    - rx_i[4] + NET rx_i[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 513120 360 ) N ;
    - rx_i[5] + NET rx_i[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 510720 360 ) N ;
    - rx_q[0] + NET rx_q[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 537120 360 ) N ;
    - rx_q[1] + NET rx_q[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 534720 360 ) N ;
    - rx_q[2] + NET rx_q[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 532320 360 ) N ;
    - rx_q[3] + NET rx_q[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 529920 360 ) N ;
    - rx_q[4] + NET rx_q[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 527520 360 ) N ;
    - rx_q[5] + NET rx_q[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 525120 360 ) N ;
    - rx_valid + NET rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 544320 736740 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3595320 367080 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3595320 37380 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3595320 35280 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3595320 33180 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3595320 31080 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3595320 28980 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3595320 26880 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3595320 24780 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3595320 22680 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3595320 20580 ) N ;
    - scan_out[0] + NET net + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3595320 18480 ) N ;
    - scan_out[1] + NET net1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3595320 16380 ) N ;
    - scan_out[2] + NET net2 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3595320 14280 ) N ;
    - scan_out[3] + NET net3 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3595320 12180 ) N ;
    - scan_out[4] + NET net4 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3595320 10080 ) N ;
    - scan_out[5] + NET net5 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3595320 7980 ) N ;
    - scan_out[6] + NET net6 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3595320 5880 ) N ;
    - scan_out[7] + NET net7 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3595320 3780 ) N ;
    - scan_out[8] + NET net8 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3595320 1680 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3595320 369180 ) N ;
END PINS
BLOCKAGES 4 ;
    - PLACEMENT RECT ( 1151360 11340 ) ( 1171360 130120 ) ;
    - PLACEMENT RECT ( 1776480 606980 ) ( 1796480 725760 ) ;
    - PLACEMENT RECT ( 2424320 11340 ) ( 2444320 130120 ) ;
    - PLACEMENT RECT ( 2580960 606980 ) ( 2600960 725760 ) ;
END BLOCKAGES
END DESIGN
