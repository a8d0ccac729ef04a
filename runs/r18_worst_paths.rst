.. ===========================================================================
.. r18_worst_paths.rst : worst setup and hold paths of run R18
.. ===========================================================================

===============================
R18 Worst setup and hold paths
===============================

The paths below are taken from the sign-off command's timing reports of
the final block of run R18 (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt`` of its output folder), extracted parasitics, 5% derates. The
worst path of each check, mode and corner at SS and FF is listed first,
then the worst ``func`` setup path at SS and the worst hold path at FF in
full. Paths that touch a macro rest on its typical-only view and are
estimates.

.. code-block:: text

   Mode  Corner Check   Slack      Startpoint  ->  Endpoint
   func  SS  setup      +5.1 ps  u_line_rx.accept_service[0]$_DFFE_PP_  ->  u_picker.fill_left[3]$_DFF_P_
   func  SS  hold      +18.2 ps  u_line_rx.write_data[61]$_DFFE_PP_  ->  u_buffer.write2_data[195]$_DFF_P_
   func  FF  setup    +312.4 ps  rovh_ready (input port clocked by core_clk)  ->  u_adjust.waiting[245]$_SDFFE_PN0P_
   func  FF  hold       +4.8 ps  u_picker.credit_stored[0][561]$_DFF_P_  ->  u_picker.credit_stored[0][558]$_DFF_P_
   shift SS setup    +969.5 ps  u_cdc_bridge.ring_held_wdata[1]$_DFFE_PP_  ->  u_cdc_bridge.core_req_wdata[1]$_DFFE_PP_
   shift SS hold      +18.2 ps  u_line_rx.write_data[61]$_DFFE_PP_  ->  u_buffer.write2_data[195]$_DFF_P_
   shift FF setup   +1071.3 ps  u_cdc_bridge.ring_held_wdata[1]$_DFFE_PP_  ->  u_cdc_bridge.core_req_wdata[1]$_DFFE_PP_
   shift FF hold       +4.8 ps  u_picker.credit_stored[0][561]$_DFF_P_  ->  u_picker.credit_stored[0][558]$_DFF_P_

The grant loop (``u_picker.grant_half``), the worst endpoint of runs R15 to
R17, is no longer the worst: the worst ``func`` path at SS now runs from
the line receiver's accepted service through a chain of placement buffers
into the picker's fill count, still in RVT and LVT, 5.1 ps inside the
limit.

Worst ``func`` setup path at SS
===============================

.. code-block:: text

   Startpoint: u_line_rx.accept_service[0]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_picker.fill_left[3]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    5.7529    0.0307    0.0125    0.0125 ^ core_clk (in)
        1    7.4689    0.0546    0.0352    0.0477 ^ u_core_clk_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
        5   28.7283    0.0276    0.0392    0.0869 ^ clock_trunk_root/Y (BUFx24_ASAP7_75t_SL)
        4   32.6630    0.0169    0.0277    0.1146 ^ wire27020/Y (BUFx16f_ASAP7_75t_SL)
        5   24.0716    0.0257    0.0487    0.1633 ^ clock_trunk_m2_m1/Y (BUFx24_ASAP7_75t_SL)
        1    0.6187    0.0096    0.0258    0.1891 ^ clock_delay27030/Y (BUFx2_ASAP7_75t_SL)
        1    0.5715    0.0081    0.0159    0.2050 ^ clock_delay27059/Y (BUFx2_ASAP7_75t_SL)
        1    2.4530    0.0170    0.0202    0.2252 ^ clock_delay27082/Y (BUFx2_ASAP7_75t_SL)
        1    2.5565    0.0091    0.0188    0.2440 ^ clock_tap_columnm1_0/Y (BUFx16f_ASAP7_75t_SL)
        2    8.4898    0.0136    0.0171    0.2611 ^ clkbuf_0_clock_tap_columnm1_0_net/Y (BUFx12f_ASAP7_75t_SL)
        9   31.2222    0.0365    0.0267    0.2879 ^ clkbuf_1_0__f_clock_tap_columnm1_0_net/Y (BUFx12f_ASAP7_75t_SL)
       31   22.3784    0.0285    0.0311    0.3189 ^ clkbuf_leaf_3_clock_tap_columnm1_0_net/Y (BUFx12f_ASAP7_75t_SL)
                       0.0307    0.0044    0.3233 ^ u_line_rx.accept_service[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        3    3.0758    0.0461    0.0795    0.4028 v u_line_rx.accept_service[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        4   13.6309    0.0300    0.0338    0.4366 v place26383/Y (BUFx6f_ASAP7_75t_L)
        4   17.3267    0.0356    0.0558    0.4924 v place26382/Y (BUFx6f_ASAP7_75t_L)
        2   13.4515    0.0295    0.0404    0.5328 v place26381/Y (BUFx6f_ASAP7_75t_L)
        3   15.4781    0.0417    0.0558    0.5886 v place26380/Y (BUFx5_ASAP7_75t_L)
       34   34.6441    0.0735    0.0741    0.6627 v place26378/Y (BUFx5_ASAP7_75t_L)
       38   30.4897    0.0591    0.1160    0.7788 v place26376/Y (BUFx6f_ASAP7_75t_L)
        1    0.6644    0.0242    0.1514    0.9301 v _090860_/Y (OA211x2_ASAP7_75t_R)
        1    1.5549    0.0306    0.0559    0.9860 v _090861_/Y (OR3x1_ASAP7_75t_R)
        1    3.5733    0.0437    0.0479    1.0340 v _090862_/Y (AND3x1_ASAP7_75t_R)
        1    2.2096    0.0363    0.0650    1.0989 v _090863_/Y (OR3x1_ASAP7_75t_R)
        1   20.6827    0.0410    0.0326    1.1315 v place19802/Y (BUFx6f_ASAP7_75t_L)
        1   22.9505    0.0451    0.0676    1.1991 v place19801/Y (BUFx6f_ASAP7_75t_L)
        1    0.7267    0.0151    0.0761    1.2752 v _090900_/Y (AND3x1_ASAP7_75t_R)
        1    1.1015    0.0162    0.0394    1.3146 v _090985_/Y (OA21x2_ASAP7_75t_R)
        4    3.7498    0.0509    0.0669    1.3815 v _091157_/Y (OR3x1_ASAP7_75t_R)
        1    3.5884    0.0298    0.0497    1.4312 v _111209_/Y (OA21x2_ASAP7_75t_R)
                       0.0301    0.0016    1.4328 v u_picker.fill_left[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.4328   data arrival time

                                 1.1760    1.1760   clock core_clk (rise edge)
                                 0.0000    1.1760   clock source latency
        1    5.6430    0.0303    0.0111    1.1871 ^ core_clk (in)
        1    6.9212    0.0427    0.0309    1.2180 ^ u_core_clk_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
        5   25.5967    0.0251    0.0332    1.2511 ^ clock_trunk_root/Y (BUFx24_ASAP7_75t_SL)
        4   30.4721    0.0060    0.0228    1.2739 ^ wire27020/Y (BUFx16f_ASAP7_75t_SL)
        5   23.4529    0.0249    0.0427    1.3166 ^ clock_trunk_m2_m1/Y (BUFx24_ASAP7_75t_SL)
        1    0.4950    0.0091    0.0228    1.3394 ^ clock_delay27030/Y (BUFx2_ASAP7_75t_SL)
        1    0.4477    0.0076    0.0140    1.3533 ^ clock_delay27059/Y (BUFx2_ASAP7_75t_SL)
        1    1.8597    0.0141    0.0168    1.3701 ^ clock_delay27082/Y (BUFx2_ASAP7_75t_SL)
        1    2.0597    0.0086    0.0162    1.3863 ^ clock_tap_columnm1_0/Y (BUFx16f_ASAP7_75t_SL)
        2    7.4961    0.0125    0.0150    1.4012 ^ clkbuf_0_clock_tap_columnm1_0_net/Y (BUFx12f_ASAP7_75t_SL)
        9   26.7508    0.0319    0.0226    1.4238 ^ clkbuf_1_0__f_clock_tap_columnm1_0_net/Y (BUFx12f_ASAP7_75t_SL)
       30   16.9242    0.0221    0.0254    1.4492 ^ clkbuf_leaf_4_clock_tap_columnm1_0_net/Y (BUFx12f_ASAP7_75t_SL)
                       0.0229    0.0021    1.4513 ^ u_picker.fill_left[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0350    1.4163   clock uncertainty
                                 0.0400    1.4563   clock reconvergence pessimism
                                -0.0184    1.4379   library setup time
                                           1.4379   data required time
   -------------------------------------------------------------------------------------
                                           1.4379   data required time
                                          -1.4328   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0051   slack (MET)

Worst hold path at FF (``func``; ``shift`` has the same path)
==============================================================

.. code-block:: text

   Startpoint: u_picker.credit_stored[0][561]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_picker.credit_stored[0][558]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    5.7552    0.0139    0.0050    0.0050 ^ core_clk (in)
        1    7.4237    0.0235    0.0162    0.0212 ^ u_core_clk_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
        5   27.7186    0.0153    0.0213    0.0425 ^ clock_trunk_root/Y (BUFx24_ASAP7_75t_SL)
        4   41.1432    0.0095    0.0179    0.0604 ^ wire27021/Y (BUFx16f_ASAP7_75t_SL)
        7   31.2182    0.0185    0.0352    0.0956 ^ clock_trunk_0_1/Y (BUFx24_ASAP7_75t_SL)
        1    0.5501    0.0062    0.0226    0.1181 ^ clock_delay27038/Y (BUFx2_ASAP7_75t_SL)
        1    2.2769    0.0085    0.0105    0.1286 ^ clock_delay27067/Y (BUFx2_ASAP7_75t_SL)
        1    2.8244    0.0059    0.0105    0.1392 ^ clock_tap_column1_0/Y (BUFx16f_ASAP7_75t_SL)
        2    9.2509    0.0086    0.0098    0.1490 ^ clkbuf_0_clock_tap_column1_0_net/Y (BUFx12f_ASAP7_75t_SL)
        7   26.4343    0.0177    0.0140    0.1630 ^ clkbuf_1_1__f_clock_tap_column1_0_net/Y (BUFx12f_ASAP7_75t_SL)
       30   20.3913    0.0152    0.0145    0.1775 ^ clkbuf_leaf_9_clock_tap_column1_0_net/Y (BUFx12f_ASAP7_75t_SL)
                       0.0189    0.0037    0.1812 ^ u_picker.credit_stored[0][561]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        3    1.7633    0.0168    0.0318    0.2130 v u_picker.credit_stored[0][561]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.6748    0.0053    0.0153    0.2283 v hold28589/Y (BUFx2_ASAP7_75t_R)
        1    0.7616    0.0053    0.0119    0.2402 v hold27276/Y (BUFx2_ASAP7_75t_R)
        1    0.6996    0.0051    0.0118    0.2520 v hold28590/Y (BUFx2_ASAP7_75t_R)
                       0.0051    0.0001    0.2521 v u_picker.credit_stored[0][558]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.2521   data arrival time

                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    5.8760    0.0141    0.0056    0.0056 ^ core_clk (in)
        1    7.9622    0.0320    0.0183    0.0239 ^ u_core_clk_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
        5   30.8565    0.0165    0.0254    0.0494 ^ clock_trunk_root/Y (BUFx24_ASAP7_75t_SL)
        4   43.2973    0.0099    0.0206    0.0700 ^ wire27021/Y (BUFx16f_ASAP7_75t_SL)
        7   36.0288    0.0247    0.0761    0.1460 ^ clock_trunk_2_3/Y (BUFx24_ASAP7_75t_SL)
        1    2.8432    0.0111    0.0291    0.1752 ^ clock_delay27043/Y (BUFx2_ASAP7_75t_SL)
        1    3.0559    0.0061    0.0122    0.1873 ^ clock_tap_column2_0/Y (BUFx16f_ASAP7_75t_SL)
        2    8.4090    0.0081    0.0108    0.1981 ^ clkbuf_0_clock_tap_column2_0_net/Y (BUFx12f_ASAP7_75t_SL)
        9   34.9278    0.0225    0.0160    0.2141 ^ clkbuf_1_0__f_clock_tap_column2_0_net/Y (BUFx12f_ASAP7_75t_SL)
       29   22.7504    0.0161    0.0233    0.2373 ^ clkbuf_leaf_14_clock_tap_column2_0_net/Y (BUFx12f_ASAP7_75t_SL)
                       0.0205    0.0046    0.2419 ^ u_picker.credit_stored[0][558]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.2499   clock uncertainty
                                -0.0096    0.2403   clock reconvergence pessimism
                                 0.0069    0.2472   library hold time
                                           0.2472   data required time
   -------------------------------------------------------------------------------------
                                           0.2472   data required time
                                          -0.2521   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0048   slack (MET)
