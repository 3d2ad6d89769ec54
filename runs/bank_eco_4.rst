.. ============================================================================
.. bank_eco_4.rst    Bank partition, ECO stage on the signed-off bank
.. ============================================================================

====================================================
Run bank_eco_4: the ECO stage on the signed-off bank
====================================================

The two levels' ECO scripts were merged into ``flow/common/eco.tcl``, with
the bank's port register clocks (``flow/acl_bank/port_clocks.tcl``) and its
global route settings named by the bank's own ``eco.tcl``. The port clock
step now also takes back a height that brings the leading registers no
closer. The merged stage ran once (``make acl_bank-eco``, 4 threads) on the
routed result of run bank_eco_3, which had passed sign-off, to show that it
runs on a closed level and leaves it no worse.

The port clock step found the leading registers at -41.4 ps of the mean
and took back the one height that it tried::

    Port registers from -41.4 to +38.6 ps of the mean
    Height 0: 9 buffers would leave the port registers at -44.9 to +39.3 ps, kept

Slew repair found 3 pins over the stage's 20% margin and no setup miss,
hold repair mended 7 endpoints at the chunk SRAM address inputs (whose flow
constraints carry 25 ps more hold uncertainty than sign-off), and 8 nets
were routed again in one round of 20 minutes with no violation. The stage
ended with its comparison::

    ECO: figure               before      after
    ECO: setup slow              8.1        8.1
    ECO: hold slow              38.1       38.1
    ECO: setup fast            136.6      136.6
    ECO: hold fast              -8.0        0.2
    ECO: slew violators            0          0
    ECO: done

The result was not taken as the bank's database, and no sign-off check ran
on it. A run of the merged stage on the top (on run top_eco_4) was started
beside it and stopped in its first routing round, to free the machine for
the top's sign-off run.

The stage's comparison was also seen to fail on a bad input. The procedure
``eco_worse``, read out of the script by a short tclsh run, was given an
input of -14.1 ps of setup and +2.0 ps of hold at the slow corner with 3
slew violators, and a result with -3.0 ps of setup, -0.4 ps of hold and 5
slew violators. It returned the hold and the slew figures, on which the
stage stops with ``ECO: result worse than its input``, and it returned
nothing for a result that missed nothing new.
