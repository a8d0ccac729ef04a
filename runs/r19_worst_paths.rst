.. ===========================================================================
.. r19_worst_paths.rst : worst setup and hold paths of run R19
.. ===========================================================================

===============================
R19 Worst setup and hold paths
===============================

The paths below are taken from the sign-off command's timing reports of
the final block of run R19 (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt`` of the output folder of ``signoff run
signoff/cashmere_bwa.toml --only
slack,clocks,electrical,corners,parasitics,sdc,constrained,exceptions``),
extracted parasitics, 5% derates. This is a run of selected groups on the
release candidate, not its release run. The worst path of each check, mode
and corner at SS and FF is listed first, then the worst ``func`` setup
path at SS and the worst hold path at FF in full. Paths that touch a macro
rest on its typical-only view and are estimates.

.. code-block:: text

   Mode  Corner Check   Slack      Startpoint  ->  Endpoint
   func  SS  setup       +6.0 ps  u_line_rx.accept_service[0]$_DFFE_PP_  ->  u_picker.fill_left[3]$_DFF_P_
   func  SS  hold       +18.7 ps  u_line_rx.write_data[61]$_DFFE_PP_  ->  u_buffer.write2_data[195]$_DFF_P_
   func  FF  setup     +312.9 ps  rovh_ready (input port clocked by core_clk)  ->  u_adjust.waiting[245]$_SDFFE_PN0P_
   func  FF  hold        +4.0 ps  u_picker.credit_stored[0][561]$_DFF_P_  ->  u_picker.credit_stored[0][558]$_DFF_P_
   shift SS  setup     +969.9 ps  u_cdc_bridge.ring_held_wdata[1]$_DFFE_PP_  ->  u_cdc_bridge.core_req_wdata[1]$_DFFE_PP_
   shift SS  hold       +18.7 ps  u_line_rx.write_data[61]$_DFFE_PP_  ->  u_buffer.write2_data[195]$_DFF_P_
   shift FF  setup    +1071.5 ps  u_cdc_bridge.ring_held_wdata[1]$_DFFE_PP_  ->  u_cdc_bridge.core_req_wdata[1]$_DFFE_PP_
   shift FF  hold        +4.0 ps  u_picker.credit_stored[0][561]$_DFF_P_  ->  u_picker.credit_stored[0][558]$_DFF_P_

The worst ``func`` path at SS is the one of run R18 (+5.1 ps there): the
line receiver's accepted service, through a chain of placement buffers,
into the picker's fill count. Its launch clock now passes the ``BUFx12f``
root of the ECO stage. The worst hold path at FF is a scan shift path
inside the picker between two registers on different tap columns, whose
capture clock arrives 60.6 ps after the launch clock; three RVT hold
buffers hold it at +4.0 ps (+4.8 ps in run R18).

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
        1    7.3468    0.0539    0.0350    0.0475 ^ u_core_clk_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
        5   28.4214    0.0345    0.0330    0.0804 ^ clock_trunk_root/Y (BUFx12f_ASAP7_75t_SL)
        4   32.7399    0.0173    0.0286    0.1090 ^ wire27020/Y (BUFx16f_ASAP7_75t_SL)
        5   23.7004    0.0256    0.0488    0.1578 ^ clock_trunk_m2_m1/Y (BUFx24_ASAP7_75t_SL)
        1    0.6187    0.0096    0.0258    0.1836 ^ clock_delay27030/Y (BUFx2_ASAP7_75t_SL)
        1    0.5715    0.0081    0.0159    0.1995 ^ clock_delay27059/Y (BUFx2_ASAP7_75t_SL)
        1    2.4530    0.0170    0.0202    0.2197 ^ clock_delay27082/Y (BUFx2_ASAP7_75t_SL)
        1    2.5565    0.0091    0.0188    0.2385 ^ clock_tap_columnm1_0/Y (BUFx16f_ASAP7_75t_SL)
        2    8.4915    0.0136    0.0171    0.2556 ^ clkbuf_0_clock_tap_columnm1_0_net/Y (BUFx12f_ASAP7_75t_SL)
        9   31.2313    0.0365    0.0267    0.2823 ^ clkbuf_1_0__f_clock_tap_columnm1_0_net/Y (BUFx12f_ASAP7_75t_SL)
       31   22.4842    0.0285    0.0311    0.3134 ^ clkbuf_leaf_3_clock_tap_columnm1_0_net/Y (BUFx12f_ASAP7_75t_SL)
                       0.0307    0.0044    0.3179 ^ u_line_rx.accept_service[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        3    2.9783    0.0451    0.0790    0.3969 v u_line_rx.accept_service[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        4   13.6247    0.0300    0.0336    0.4305 v place26383/Y (BUFx6f_ASAP7_75t_L)
        4   17.3600    0.0356    0.0550    0.4855 v place26382/Y (BUFx6f_ASAP7_75t_L)
        2   13.4484    0.0295    0.0408    0.5263 v place26381/Y (BUFx6f_ASAP7_75t_L)
        3   15.4946    0.0417    0.0558    0.5821 v place26380/Y (BUFx5_ASAP7_75t_L)
       34   34.6315    0.0735    0.0742    0.6563 v place26378/Y (BUFx5_ASAP7_75t_L)
       38   30.4902    0.0591    0.1160    0.7723 v place26376/Y (BUFx6f_ASAP7_75t_L)
        1    0.6644    0.0242    0.1514    0.9237 v _090860_/Y (OA211x2_ASAP7_75t_R)
        1    1.5549    0.0306    0.0559    0.9796 v _090861_/Y (OR3x1_ASAP7_75t_R)
        1    3.5733    0.0437    0.0479    1.0275 v _090862_/Y (AND3x1_ASAP7_75t_R)
        1    2.2096    0.0363    0.0650    1.0925 v _090863_/Y (OR3x1_ASAP7_75t_R)
        1   20.6827    0.0410    0.0326    1.1250 v place19802/Y (BUFx6f_ASAP7_75t_L)
        1   22.9263    0.0452    0.0676    1.1926 v place19801/Y (BUFx6f_ASAP7_75t_L)
        1    0.7129    0.0150    0.0760    1.2686 v _090900_/Y (AND3x1_ASAP7_75t_R)
        1    1.1291    0.0164    0.0395    1.3081 v _090985_/Y (OA21x2_ASAP7_75t_R)
        4    3.7463    0.0509    0.0669    1.3750 v _091157_/Y (OR3x1_ASAP7_75t_R)
        1    3.5884    0.0298    0.0497    1.4248 v _111209_/Y (OA21x2_ASAP7_75t_R)
                       0.0301    0.0016    1.4264 v u_picker.fill_left[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.4264   data arrival time

                                 1.1760    1.1760   clock core_clk (rise edge)
                                 0.0000    1.1760   clock source latency
        1    5.6430    0.0303    0.0111    1.1871 ^ core_clk (in)
        1    6.8500    0.0423    0.0307    1.2178 ^ u_core_clk_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
        5   25.2897    0.0311    0.0279    1.2457 ^ clock_trunk_root/Y (BUFx12f_ASAP7_75t_SL)
        4   30.5491    0.0164    0.0247    1.2704 ^ wire27020/Y (BUFx16f_ASAP7_75t_SL)
        5   23.0818    0.0250    0.0426    1.3130 ^ clock_trunk_m2_m1/Y (BUFx24_ASAP7_75t_SL)
        1    0.4950    0.0091    0.0227    1.3358 ^ clock_delay27030/Y (BUFx2_ASAP7_75t_SL)
        1    0.4477    0.0076    0.0140    1.3497 ^ clock_delay27059/Y (BUFx2_ASAP7_75t_SL)
        1    1.8597    0.0141    0.0168    1.3666 ^ clock_delay27082/Y (BUFx2_ASAP7_75t_SL)
        1    2.0597    0.0086    0.0162    1.3827 ^ clock_tap_columnm1_0/Y (BUFx16f_ASAP7_75t_SL)
        2    7.4978    0.0125    0.0150    1.3977 ^ clkbuf_0_clock_tap_columnm1_0_net/Y (BUFx12f_ASAP7_75t_SL)
        9   26.7599    0.0319    0.0226    1.4203 ^ clkbuf_1_0__f_clock_tap_columnm1_0_net/Y (BUFx12f_ASAP7_75t_SL)
       30   16.8573    0.0221    0.0253    1.4456 ^ clkbuf_leaf_4_clock_tap_columnm1_0_net/Y (BUFx12f_ASAP7_75t_SL)
                       0.0229    0.0021    1.4477 ^ u_picker.fill_left[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0350    1.4127   clock uncertainty
                                 0.0381    1.4508   clock reconvergence pessimism
                                -0.0184    1.4323   library setup time
                                           1.4323   data required time
   -------------------------------------------------------------------------------------
                                           1.4323   data required time
                                          -1.4264   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0060   slack (MET)

Worst ``func`` hold path at FF
==============================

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
        1    7.3990    0.0234    0.0161    0.0211 ^ u_core_clk_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
        5   27.4116    0.0174    0.0171    0.0382 ^ clock_trunk_root/Y (BUFx12f_ASAP7_75t_SL)
        4   41.1417    0.0096    0.0176    0.0558 ^ wire27021/Y (BUFx16f_ASAP7_75t_SL)
        7   31.1046    0.0185    0.0352    0.0910 ^ clock_trunk_0_1/Y (BUFx24_ASAP7_75t_SL)
        1    0.5501    0.0062    0.0226    0.1135 ^ clock_delay27038/Y (BUFx2_ASAP7_75t_SL)
        1    2.2769    0.0085    0.0105    0.1240 ^ clock_delay27067/Y (BUFx2_ASAP7_75t_SL)
        1    2.8244    0.0059    0.0105    0.1346 ^ clock_tap_column1_0/Y (BUFx16f_ASAP7_75t_SL)
        2    9.2506    0.0086    0.0098    0.1443 ^ clkbuf_0_clock_tap_column1_0_net/Y (BUFx12f_ASAP7_75t_SL)
        7   26.4350    0.0177    0.0140    0.1584 ^ clkbuf_1_1__f_clock_tap_column1_0_net/Y (BUFx12f_ASAP7_75t_SL)
       30   20.3911    0.0152    0.0145    0.1729 ^ clkbuf_leaf_9_clock_tap_column1_0_net/Y (BUFx12f_ASAP7_75t_SL)
                       0.0189    0.0037    0.1766 ^ u_picker.credit_stored[0][561]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        3    1.7633    0.0168    0.0318    0.2084 v u_picker.credit_stored[0][561]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.6748    0.0053    0.0153    0.2237 v hold28589/Y (BUFx2_ASAP7_75t_R)
        1    0.7616    0.0053    0.0119    0.2356 v hold27276/Y (BUFx2_ASAP7_75t_R)
        1    0.6996    0.0051    0.0118    0.2474 v hold28590/Y (BUFx2_ASAP7_75t_R)
                       0.0051    0.0001    0.2475 v u_picker.credit_stored[0][558]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.2475   data arrival time

                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    5.8760    0.0141    0.0056    0.0056 ^ core_clk (in)
        1    7.8431    0.0317    0.0182    0.0238 ^ u_core_clk_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
        5   30.5495    0.0189    0.0203    0.0441 ^ clock_trunk_root/Y (BUFx12f_ASAP7_75t_SL)
        4   43.2958    0.0099    0.0203    0.0644 ^ wire27021/Y (BUFx16f_ASAP7_75t_SL)
        7   36.0733    0.0247    0.0761    0.1404 ^ clock_trunk_2_3/Y (BUFx24_ASAP7_75t_SL)
        1    2.8432    0.0111    0.0291    0.1696 ^ clock_delay27043/Y (BUFx2_ASAP7_75t_SL)
        1    3.0559    0.0061    0.0122    0.1818 ^ clock_tap_column2_0/Y (BUFx16f_ASAP7_75t_SL)
        2    8.4090    0.0081    0.0108    0.1925 ^ clkbuf_0_clock_tap_column2_0_net/Y (BUFx12f_ASAP7_75t_SL)
        9   35.0175    0.0224    0.0158    0.2084 ^ clkbuf_1_0__f_clock_tap_column2_0_net/Y (BUFx12f_ASAP7_75t_SL)
       29   22.7379    0.0162    0.0242    0.2326 ^ clkbuf_leaf_14_clock_tap_column2_0_net/Y (BUFx12f_ASAP7_75t_SL)
                       0.0205    0.0046    0.2372 ^ u_picker.credit_stored[0][558]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.2452   clock uncertainty
                                -0.0086    0.2366   clock reconvergence pessimism
                                 0.0069    0.2435   library hold time
                                           0.2435   data required time
   -------------------------------------------------------------------------------------
                                           0.2435   data required time
                                          -0.2475   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0040   slack (MET)
