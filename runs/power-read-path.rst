=======================================
Power ratios with the lattice read path
=======================================

``make check-power`` judges the idle and half-load ratios on the netlist activity of the testbench runs.
Its macro views come from the platform and give ``rd_out`` a ``rising_edge`` arc from ``clk`` with no
function. OpenSTA then takes the read data for a register output and sets it, and every pin that it
feeds, to zero activity with origin ``unknown``, whatever the dump says. The run record
revision-b-breakdown put that path at 2.202 mW in sign-off's figure of release 1.5 and found the read
bits toggling as much at half load as at full load.

Cause and fix
=============

We read release 1.1's placed database (``build/ess_slice/place.odb`` of this session, commit e0c7612's
flow) with the full-load dump of ``make check-power`` and printed the activity of
``u_lattice_0.u_macro/rd_out[5]`` and its load under four set-ups:

.. list-table::
   :header-rows: 1

   * - macro view
     - clocks
     - ``rd_out[5]`` activity
     - whole design, full load (``report_power`` total)
   * - platform (``rising_edge`` from ``clk``)
     - from the constraints
     - 0, origin ``unknown``
     - 29.3 mW
   * - ``combinational`` from ``clk``
     - from the constraints
     - 2.12e9, origin ``clock`` (the clock runs through the macro)
     - 36.0 mW
   * - platform
     - one virtual clock
     - 0, origin ``unknown``
     - 27.0 mW
   * - ``combinational`` from ``addr_in``
     - from the constraints
     - 4.64e8 per second, duty 0.289, origin ``vcd``
     - 32.3 mW

With the virtual clock the clock pins read 7.1e8 from the dump, a third of the clock's 2.12e9, so the
set-up without real clocks was not taken. The check now writes a copy of each platform view into its
power folder with the read arc made ``combinational`` from ``addr_in``, and reads that copy. Nothing is
timed in the check. The read data's 4.64e8 per second matches the 4.67e8 counted in the dump in record
revision-b-breakdown. On the placed database the check's full load rose from 9.093 to 11.163 mW and the half load
from 5.478 to 7.546 mW, so the half ratio went from 60.2% to 67.6%. The idle load stayed at 0.483 mW.

After each dump is read, the check fails unless all six macros are found and every macro output takes
its activity from the dump. The case ``tests/cases/power/read_data_cleared.tcl`` sets the macros'
outputs to zero activity after each dump, and ``make check-power-read-bad`` requires the check to fail
on it::

    FAIL power_ratios: full load: 640 read-data pins of 6 macros take no activity from build/power_trial/power/full.vcd
    power_ratios rejected macro read data without activity

Ratios
======

Standard cells without the pass-through, at TT, from ``make check-power`` with the new views:

.. list-table::
   :header-rows: 1

   * - database
     - full
     - half
     - idle
     - half ratio (≤ 68%)
     - idle ratio (≤ 15%)
   * - release 1.1, placement (no clock tree)
     - 11.163 mW
     - 7.546 mW
     - 0.483 mW
     - 67.6%
     - 4.3%
   * - release 1.1, global route
     - 16.204 mW
     - 11.028 mW
     - 1.514 mW
     - 68.1% (fails)
     - 9.3%
   * - grade ``ess_slice_fast``, global route
     - 17.988 mW
     - 12.397 mW
     - 1.766 mW
     - 68.9% (fails)
     - 9.8%
   * - revision B, global route
     - 15.155 mW
     - 10.185 mW
     - 1.334 mW
     - 67.2%
     - 8.8%

The global-route figures use the placement estimate of the parasitics, as the check does at that
stage. Release 1.1's global route is the layout under all four of release 1.5's databases, which were
not rebuilt to their final stages in this run, and its 68.1% agrees with the 68.0% estimated in record
revision-b-breakdown for the error-stop database. The idle ratios stay well within 15%. Both misses
stand in ``signoff/pending`` (``check-power-1.5`` and ``check-power-fast``). The read path's share is
the same at full and half load, because the column fetch reads the lattice at every step of every
group whatever the lane enables, so no change of the check's set-up moves it. Meeting the ratio would
take a design change, such as holding the column banks' D inputs between reads, which is not made in
the released databases. Revision B's half-load leakage reads 0.116 mW here, where the first full run read 38.2 mW of
non-physical leakage with the platform's views. Its mechanism was not traced.
