==========
RTL freeze
==========

The RTL is frozen at commit 8bb096e, the RTL that run 12 took from
synthesis to a routed GDS. Nothing under rtl/ has changed since that
commit.

What the full sign-off run on run 12's routed database found (runs/12)
calls for no RTL change: bench, coverage, mutants, gatesim, equiv, rtl,
structure and crossings pass, and every miss it listed lies in the
constraints, the power grid or the repair of the routed database. The
idle-power miss (15.5% of full load, limit 15%) is the one that may come
back to the RTL: at idle the ungated clk tree and the flops that no gate
stops (mostly in the fetch unit and the descriptor queue) draw most of the
standard-cell power.

Outline and size at the freeze, from run 12:

    Die                       250.825 x 193.932 um
    Core                      246.46 x 189.54 um (2.16 um margin)
    Cells after synthesis     83,469 (sign-off's count of the synthesised netlist)
    Cells after routing       89,248 without taps and fill (before the ECO)

From here an RTL change needs a reason from a report, a review or a
failing test, stated with the change.
