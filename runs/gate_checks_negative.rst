.. ============================================================================
.. gate_checks_negative.rst : scan flush and reset tests on bad netlists
.. ============================================================================

Gate-level checks on good and bad inputs
========================================

1. What was run
---------------

Both checks run Icarus Verilog 13.0 on a netlist of ASAP7 cells. The combinational cells
are modelled from the kit's LVT and SLVT SS Liberty functions by ``scripts/gate_cells.sh``.
Flops and the lockup latch come from ``tb/models/asap7_seq_cells.v``. The clock gates and
SRAMs come from the existing models in ``tb/models/``.

The routed netlist ``base/6_final.v`` does not exist yet, so the scan-inserted placed
netlist stood in for it. It was written by OpenROAD from
``build/flow/results/asap7/uhuru_sync/ctsx/3_place.odb``, a copy of the placement of
``runs/placement.rst``:

::

    read_db build/flow/results/asap7/uhuru_sync/ctsx/3_place.odb
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} build/gatesim/place.v

The placed netlist has 10,382 ``SDFH`` scan flops, one ``DLLx1`` lockup latch,
15 ``ICGx1`` clock gates and 8 ``fakeram_256x64`` macros. It has no clock tree, since it was
written before clock tree synthesis. Each check was also run once on a bad input that was
made by hand.

2. Scan flush test
------------------

2.1 Good netlist
~~~~~~~~~~~~~~~~

::

    scripts/scan_flush.sh build/gatesim/place.v

The run shifted a random pattern for 2,660 cycles at 10 ns. Lines of the output:

::

    chain 0 length 1298 pattern 1363 bits intact polarity true expected true unknown 0 PASS
    ...
    chain 5 length 1298 pattern 1363 bits intact polarity true expected true unknown 0 PASS
    chain 6 length 1297 pattern 1364 bits intact polarity inverted expected inverted unknown 0 PASS
    chain 7 length 1297 pattern 1364 bits intact polarity inverted expected inverted unknown 0 PASS
    chains 8 of 8, 8 measured, lengths 1297 to 1298, sum 10382, scan flops 10382
    wall time 1009 s
    SCAN FLUSH PASS

The 1009 s run shared the machine with the run of section 2.2. An earlier run of the same
netlist ran alone and took 872 s. Its bench differed from this one only in the format of
its output.

2.2 Cut chain
~~~~~~~~~~~~~

In a copy of the netlist, the ``SI`` pin of ``\u_buf/capture_q[179]$_DFFE_PP_`` on chain 6
was tied low. The original connection was ``.SI(\u_buf/_0377_ )`` and the copy has
``.SI(1'b0)``:

::

    scripts/scan_flush.sh build/gatesim/place_cut_chain.v

The script exited with status 1. The lines that differ from the good run are:

::

    chain 6 length none: no shift up to 1330 gives the pattern intact, 612 of 2660 samples unknown FAIL
    chains failed 1 of 8
    chains 8 of 8, 7 measured, lengths 1297 to 1298, sum 9085, scan flops 10382
    chains failed
    wall time 967 s
    SCAN FLUSH FAIL

The other seven chains still passed.

3. Four-state reset test
------------------------

3.1 Good netlists
~~~~~~~~~~~~~~~~~

::

    scripts/reset_x.sh build/gatesim/place.v
    scripts/reset_x.sh build/flow/results/asap7/uhuru_sync/base/1_2_yosys.v

Both runs passed with the same lines of output:

::

    rst_n low for 8 core_clk cycles, released at 12.0 ns
    ID read: ARVALID from cycle 1 after release, data 55530100 after 2 axi_clk cycles
    idle run 51 core_clk cycles checked
    failures 0
    RESET X PASS

The placed netlist took 46 s of wall time and the synthesised netlist took 50 s.

3.2 Reset of one cycle
~~~~~~~~~~~~~~~~~~~~~~

::

    scripts/reset_x.sh --reset-cycles 1 build/gatesim/place.v

The script exited with status 1:

::

    rst_n low for 1 core_clk cycles, released at 5.0 ns
    FAIL cycle 2 after release: s_axis_tready is x
    ID read: ARVALID from cycle 1 after release, data 55530100 after 2 axi_clk cycles
    s_axis_tready unknown in 1 of 51 cycles
    failures 1
    RESET X FAIL

The synthesised netlist also passed with a reset of 2 and of 3 cycles. This idle,
zero-delay simulation therefore shows that the specification's minimum of 8 cycles is
enough. It does not show that 8 cycles are needed.

3.3 Missing netlist
~~~~~~~~~~~~~~~~~~~

Without an argument, both scripts read ``base/6_final.v``, which does not exist yet. Both
failed on it: ``scan_flush.sh`` printed ``no netlist`` and ``SCAN FLUSH FAIL``, and
``reset_x.sh`` passed ``1_2_yosys.v``, then printed ``no netlist`` and ``RESET X FAIL``.

4. Not covered
--------------

* Every run is zero-delay, so it checks function only. Shift timing, hold and clock skew are
  left to static timing.
* The flush test does not test capture with ``scan_en`` low. It does not check that the SRAMs'
  ``ce_in`` stays low in shift, or that the lockup latch is needed, because a zero-delay run
  cannot show the race that the latch prevents.
* The expected polarity comes from the count of flops. A pair of inverters added to a chain
  would cancel and would not be seen.
* The reset test starts from one all-unknown state with every input idle and every ready
  high. It does not test a reset in mid-traffic, since the RTL bench covers that. ``scan_out``
  is not checked in functional mode, because the interface specification gives it no value
  there. ``m_axis_tlast``, ``m_axis_tuser`` and the data outputs are judged only while their
  valid is high, which never happens in the idle run.
* The routed netlist with its clock tree has not been run.
