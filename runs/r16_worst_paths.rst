.. ===========================================================================
.. r16_worst_paths.rst : worst setup and hold paths of run R16
.. ===========================================================================

===============================
R16 Worst setup and hold paths
===============================

The paths below are taken from the sign-off command's timing reports of
the final block of run R16 (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt`` of its output folder), extracted parasitics, 5% derates. The
worst path of each check, mode and corner at SS and FF is listed first,
then the worst ``func`` setup path at SS and the worst hold path at FF in
full. Paths that touch a macro rest on its typical-only view and are
estimates.

.. code-block:: text

   Mode  Corner Check   Slack      Startpoint  ->  Endpoint
   func  SS  setup     -11.3 ps  u_picker.rd_slot[150]$_DFF_P_  ->  u_picker.grant_half$_DFF_P_
   func  SS  hold      +18.2 ps  u_line_rx.write_data[61]$_DFFE_PP_  ->  u_buffer.write2_data[195]$_DFF_P_
   func  FF  setup    +312.4 ps  rovh_ready (input port clocked by core_clk)  ->  u_adjust.waiting[245]$_SDFFE_PN0P_
   func  FF  hold       +4.9 ps  u_picker.credit_stored[0][561]$_DFF_P_  ->  u_picker.credit_stored[0][558]$_DFF_P_
   shift SS  setup    +969.5 ps  u_cdc_bridge.ring_held_wdata[1]$_DFFE_PP_  ->  u_cdc_bridge.core_req_wdata[1]$_DFFE_PP_
   shift SS  hold      +18.2 ps  u_line_rx.write_data[61]$_DFFE_PP_  ->  u_buffer.write2_data[195]$_DFF_P_
   shift FF  setup   +1071.3 ps  u_cdc_bridge.ring_held_wdata[1]$_DFFE_PP_  ->  u_cdc_bridge.core_req_wdata[1]$_DFFE_PP_
   shift FF  hold       +4.9 ps  u_picker.credit_stored[0][561]$_DFF_P_  ->  u_picker.credit_stored[0][558]$_DFF_P_

Worst ``func`` setup path at SS
===============================

.. code-block:: text

   Startpoint: u_picker.rd_slot[150]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_picker.grant_half$_DFF_P_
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
        4   41.3242    0.0258    0.0298    0.1168 ^ wire27021/Y (BUFx16f_ASAP7_75t_SL)
        7   35.0425    0.0369    0.0924    0.2092 ^ clock_trunk_2_3/Y (BUFx24_ASAP7_75t_SL)
        1    2.4389    0.0185    0.0353    0.2445 ^ clock_delay27045/Y (BUFx2_ASAP7_75t_SL)
        1    7.2244    0.0121    0.0202    0.2647 ^ clock_tap_channel5_0/Y (BUFx16f_ASAP7_75t_SL)
        2    7.0465    0.0124    0.0211    0.2858 ^ clkbuf_0_clock_tap_channel5_0_net/Y (BUFx12f_ASAP7_75t_SL)
        5   17.4320    0.0223    0.0222    0.3080 ^ clkbuf_1_1__f_clock_tap_channel5_0_net/Y (BUFx12f_ASAP7_75t_SL)
       30   23.3851    0.0288    0.0268    0.3349 ^ clkbuf_leaf_2_clock_tap_channel5_0_net/Y (BUFx12f_ASAP7_75t_SL)
                       0.0354    0.0075    0.3424 ^ u_picker.rd_slot[150]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        5    4.3281    0.0658    0.0887    0.4311 ^ u_picker.rd_slot[150]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       11   13.3416    0.0888    0.0626    0.4937 ^ place24874/Y (BUFx2_ASAP7_75t_L)
        2    4.4119    0.0375    0.0871    0.5808 v _084631_/Y (XNOR2x2_ASAP7_75t_R)
        2    1.8246    0.0326    0.0624    0.6432 v _084632_/Y (OR3x1_ASAP7_75t_R)
        2    2.1778    0.0353    0.0617    0.7049 v _085727_/Y (OR3x1_ASAP7_75t_R)
        3    3.6427    0.0332    0.0320    0.7369 v _085729_/Y (AND4x1_ASAP7_75t_SL)
        1    0.7325    0.0466    0.0166    0.7535 ^ _085730_/Y (NAND2x1_ASAP7_75t_SL)
        3   32.3784    0.0938    0.0484    0.8019 ^ place19820/Y (BUFx5_ASAP7_75t_L)
        4    6.1498    0.0689    0.0421    0.8440 ^ _087426_/Y (OR4x1_ASAP7_75t_SL)
        3    2.8311    0.0451    0.0455    0.8895 v _087493_/Y (NOR2x1_ASAP7_75t_R)
        1    1.1776    0.0151    0.0441    0.9337 v _087520_/Y (AND2x2_ASAP7_75t_R)
        4    4.4619    0.0851    0.0368    0.9705 ^ _087521_/Y (AOI211x1_ASAP7_75t_SL)
        7    9.4497    0.0911    0.0559    1.0264 v _088949_/Y (INVx1_ASAP7_75t_SL)
        1    1.5826    0.0237    0.0466    1.0730 v _110758_/Y (AO221x1_ASAP7_75t_SL)
        1    0.7935    0.0227    0.0608    1.1339 v _110764_/Y (OR4x1_ASAP7_75t_R)
        1    1.0701    0.0097    0.0246    1.1585 v place18444/Y (BUFx3_ASAP7_75t_L)
        1   32.1522    0.1436    0.0506    1.2090 v _110765_/Y (OA21x2_ASAP7_75t_SL)
        1   10.9011    0.0719    0.1583    1.3673 v _110900_/Y (OR5x2_ASAP7_75t_SL)
        1    0.6362    0.0215    0.0558    1.4231 v _110902_/Y (OR5x1_ASAP7_75t_SL)
                       0.0215    0.0000    1.4232 v u_picker.grant_half$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.4232   data arrival time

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
       31   17.2736    0.0230    0.0253    1.4491 ^ clkbuf_leaf_13_clock_tap_columnm1_0_net/Y (BUFx12f_ASAP7_75t_SL)
                       0.0255    0.0038    1.4529 ^ u_picker.grant_half$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0350    1.4179   clock uncertainty
                                 0.0118    1.4297   clock reconvergence pessimism
                                -0.0178    1.4119   library setup time
                                           1.4119   data required time
   -------------------------------------------------------------------------------------
                                           1.4119   data required time
                                          -1.4232   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.0113   slack (VIOLATED)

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
       29   22.7303    0.0161    0.0233    0.2373 ^ clkbuf_leaf_14_clock_tap_column2_0_net/Y (BUFx12f_ASAP7_75t_SL)
                       0.0205    0.0046    0.2419 ^ u_picker.credit_stored[0][558]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.2499   clock uncertainty
                                -0.0096    0.2403   clock reconvergence pessimism
                                 0.0069    0.2472   library hold time
                                           0.2472   data required time
   -------------------------------------------------------------------------------------
                                           0.2472   data required time
                                          -0.2521   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0049   slack (MET)
