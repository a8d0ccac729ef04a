.. ===========================================================================
.. runs.rst : table of flow runs
.. ===========================================================================

===================
Cashmere-BWA runs
===================

Each run that decided something is listed below, with its record. Timing is
setup at the slow corner with ideal clocks, 5% derates, 10% on the macros and
35 ps uncertainty, through detailed placement. Hold is the flow's worst hold
slack after its hold repair (10 ps margin, both corners), with propagated
clocks and placement parasitics. For a routed run both are the sign-off
command's worst figures over both modes and all corners, on extracted
parasitics. Run R20's are the ECO stage's own figures before its route, on
the extraction of release 1.0's block with the changed nets estimated from
placement. Overflow and DRC are given once the stage
that measures them has run. Timing that rests on the macros' typical-only
views is an estimate.

.. table:: Runs

   ====  ===========================  ========  ==============  =========  ===========  ======  =========  ====  ===============  ======
   Run   Source                       SERVICES  Stage reached   WNS (ps)   TNS (ns)     Hold    Overflow   DRC   Cells            Record
   ====  ===========================  ========  ==============  =========  ===========  ======  =========  ====  ===============  ======
   R1    tree of ``43a914f``          256       synthesis                                                        90,322           r1
   R2    tree after ``43a914f``       256       detailed place  -524.1     -855.6       --      --         --    90,322 synth     r2
   R3    clean clone of ``b1a8501``   192       detailed place  -91.4      -22.1        --      --         --    73,645 placed    r3
   R4    tree before ``48b1a40``      192       detailed place  -203.1     -61.3        --      --         --    71,953 synth     r4
   R5    tree of ``87623e4``          192       detailed place  +1.6       0            --      --         --    78,467 placed    r5
   R6    tree of ``aabe64a``          192       clock tree      --         --           +0.0    --         --    83,027 placed    r6
   R7    tree of ``aabe64a`` and      192       global route    --         --           --      14,737     --    83,027 placed    r7
         ``route_setup.tcl``
   R8    tree of ``a8b9248`` and      192       global route    +0.2       0            +0.0    0          --    81,323 placed    r8
         ``12552cd``
   R9    R8 with the flow of          192       sign-off        -231.4     -393.2       -109.9  0          0     81,323 routed    r9
         ``f0ed3ab``
   R10   R8 with the flow of          192       sign-off        -104.3     -68.2        -80.6   0          0     78,697 routed    r10
         ``6d91d00``
   R11   tree of ``8aaab25``          192       global route    -33.3      -2.6         --      0          --    placed           r11
   R12   tree of ``8a598b5``          192       sign-off        -72.2      -3.1         -18.6   0          0     80,622 routed    r12
   R13   clean clone of ``d4934d1``,  192       detailed route  +3.3       0            --      0          --    placed           r13
         ECO stage of ``95d3fda``                   (stopped)
   R14   R13 placement, tree step     192       global route    --         --           --      0          --    placed           r14
         of ``7253ae0``
   R15   R13 placement, flow of       192       sign-off        -24.4      -0.02        +4.9    0          0     80,585 routed    r15
         ``47ad1d7``, ECO stage of
         ``68e1a5c``
   R16   R15 routed ECO block, swap   192       sign-off        -11.3      -0.01        +4.9    0          0     80,585 routed    r16
         session of ``c434f8a`` and
         ``4e89e9c``
   R17   R15 routed ECO block, cone   192       sign-off        -4.7       -0.005       +4.9    0          0     80,586 routed    r17
         swaps of ``b04241f``, patch
         session of ``30e9032``
   R18   R15 routed ECO block, ECO    192       sign-off        +5.1       0            +4.8    0          0     80,586 routed    r18
         stage of ``ba0fc3e``, R17's
         patched block
   R19   clean clone of ``be30f0d``,  192       sign-off        +6.0       0            +4.0    0          0     80,586 routed    r19
         flow of ``d91ea61`` from                   (release)
         the ECO stage
   R20   R19 final block, counter     192       ECO edits       +6.0       0            +10.5   --         --    81,135 placed    r20
         ECO of ``eco/eco1.tcl``                    (route
                                                    stopped)
   R21   clean build of ``aa100c2``,  192       sign-off        +5.6       0            +3.0    0          0     81,469 routed    r21
         RTL of release 1.1                         (slew and
                                                    insertion
                                                    missed)
   R22   R21 ECO block, clock ECO     192       sign-off        +12.8      0            +3.7    0          0     81,498 routed    r22
         stage of ``dbed960`` and                   (release
         ``fa286be``                                1.1)
   ====  ===========================  ========  ==============  =========  ===========  ======  =========  ====  ===============  ======
