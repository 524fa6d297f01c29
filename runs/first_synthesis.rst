.. ============================================================================
.. first_synthesis.rst : first synthesis of the full RTL
.. ============================================================================

First synthesis of the full RTL
===============================

1. What was run
---------------

``flow/run.sh synth`` on the 22 files of ``rtl/`` as they stood when the top
``rtl/uhuru_sync.sv`` first elaborated: those of commit 4aaece0, except
``rtl/corr_lane.sv``, taken from the working tree before its next commit. A
copy with its SHA-1 list was kept in the build folder. Later commits (PHASOR_W
12, a four-stage correction lane, a 30-cycle solver, a two-stage wide product
in ``fit_acc``) are not in these figures. Settings are those of
``flow/config.mk``: slang front end, ``CORNER = WC``, ``ASAP7_USE_VT = LVT
SLVT``, empty ``ADDER_MAP_FILE``, ``SYNTH_ARGS = -noabc``, ABC speed script at
1000 ps, flops from the LVT view only, DONT_USE_CELLS from ``flow/run.sh``.

2. Failure and fix
------------------

The first attempt stopped in ORFS's memory check:

::

    - Largest single memory instance: 6144 bits (module uhuru_sync)
    - SYNTH_MEMORY_MAX_BITS: 4096
    Error: Synthesized memory size 4096 exceeds SYNTH_MEMORY_MAX_BITS

The memories above 4096 bits are constant tables (256 rows of 9 to 24 bits:
sine/cosine and reciprocal seeds), which yosys maps to logic. The check guards
against RAMs built from flops, so ``SYNTH_MEMORY_MAX_BITS`` was raised to 8192.
No flop-based memory exceeds 480 bits.

3. Results
----------

The second attempt completed in 12 min 36 s (yosys, one thread). Figures from
``uhuru_synth.rpt`` (``flow/report_synth.tcl``) against the plan of record:

=============================  ==========  ==========
Figure                         Plan        Synthesis
=============================  ==========  ==========
Cells                          53,000      133,169
Cell area (um2)                6,600       15,789
Flops                          7,000       9,145
Buffers                        --          9,078
Clock gates (ICGx1)            --          15
SLVT share of cells            --          12.5%
Macro area (um2)               5,620       5,618
=============================  ==========  ==========

Flops by unit, from the register names of the flat netlist:

=================  ======
Unit               Flops
=================  ======
``u_angle``        2,168
``u_acc``          2,026
``u_sessions``     928
``u_buf``          822
``u_solve``        811
``u_corr``         634
``u_track``        597
``u_out``          401
``u_csi_in``       233
``u_phasor``       173
``u_seed``         143
``u_csr``          103
``u_counters``     96
others             7
=================  ======

The cell count is 2.5 times the plan and above the ceiling of 100,000 cells
in ``signoff/uhuru_sync.limits.toml``; the cell area is 2.4 times the plan.
The flop count is 1.3 times the plan, so most of the growth is in the
combinational logic (multipliers and adders mapped by ABC's speed script
without an adder map).

The floorplan step's setup repair (wire-load estimate, no placement) ended at:

::

    final |  0 |  5386 |  0 |  0 |  1296 |  +0.2% | -274.641 | -304965.3 | -203656.7 |  1606 | u_acc\[1\].wide_product_q\[42\]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

Its first worst endpoints were the correction lanes' sums
(``u_corr[3].i_sum_q``) and the fit accumulators' products (``u_acc``).

4. What follows
---------------

* The outline was sized from this netlist (``flow/size_die.tcl``): core
  270.432 x 168.480 um, die 274.752 x 172.800 um, against about 194 x 122 um
  in the plan.
* The size and the 275 ps miss before placement go back to the RTL owners
  with these tables; ``ABC_AREA = 1`` and the stock adder map were not tried.

5. Not checked
--------------

* Equivalence of the netlist with the RTL, gate-level simulation: not run.
* The synthesis settings were not compared with any alternative.
