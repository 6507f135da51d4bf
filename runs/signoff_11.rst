signoff_11: whole sign-off of the release 1.2 layout eco_08, cut off
=====================================================================

``make signoff-eco12 CPUS=0-11 THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran the whole sign-off of ``signoff/rawang_dsp_eco12.toml`` on the layout of run ``eco_08`` (``runs/eco_08.rst``), in the working tree with the locked limits beside it, without the pending row of release 1.2.

Outcome: **no verdict.** The machine was shut down about 54 minutes into the run, while the checks ``clocks``, ``routing``, ``drc`` and ``goals`` were still running, and its report and logs were lost with the machine's build folder. The run's log had shown these checks passed by then: ``lock``, ``bench`` (with ``coverage`` and ``mutants``), ``equiv``, ``frozen`` (9 of 9 items), ``lvs``, ``rtl``, ``slack`` (36 of 36 items), the electrical and parasitic checks, and power, the last of them 1,787 s in.

With ``--record`` the run had written the figures of the checks that ended to ``runs/signoff.csv``, which were committed with the removal of the 1.2 pending row (commit df2bd95): setup +31.0 ps and hold +5.4 ps over both modes and every corner, cell area 7,420.1 um2, power 110.6 mW and 1.149 m of wire. They lie within the record check's 2% of the ``eco_07`` figures that they replace.

The whole sign-off of ``eco_08`` was then made in the release run of commit df2bd95 (``runs/release_1.2.rst``).
