.. ===========================================================================
.. runs.rst : table of flow runs
.. ===========================================================================

===================
Cashmere-BWA runs
===================

Each run that decided something is listed below, with its record. Timing is
setup at the slow corner with ideal clocks, 5% derates, 10% on the macros and
35 ps uncertainty. Hold, overflow and DRC are given once the stage that
measures them has run.

.. table:: Runs

   ====  ===========================  ========  ==============  =========  ===========  ======  =========  ====  ===============  ======
   Run   Source                       SERVICES  Stage reached   WNS (ps)   TNS (ns)     Hold    Overflow   DRC   Cells            Record
   ====  ===========================  ========  ==============  =========  ===========  ======  =========  ====  ===============  ======
   R1    tree of ``43a914f``          256       synthesis                                                        90,322           r1
   R2    tree after ``43a914f``       256       detailed place  -524.1     -855.6       --      --         --    90,322 synth     r2
   R3    clean clone of ``b1a8501``   192       detailed place  -91.4      -22.1        --      --         --    73,645 placed    r3
   ====  ===========================  ========  ==============  =========  ===========  ======  =========  ====  ===============  ======
