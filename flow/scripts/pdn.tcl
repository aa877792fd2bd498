# ------------------------------------------------------------------
# pdn.tcl    power grid, rails to the M8 and M9 mesh
# ------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

# The M9 straps are the block's supply pins, where the bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Static drop on run 12's database (sign-off's ir, bumps fed along their
# pads) was 4.5% with M8 and M9 at a 21.6 um pitch, most of it in the
# mesh; at 10.8 um it fell to 3.4%, worst at row ends beside a macro, up
# to 10.8 um from the nearest M5 strap. M5 at 5.4 um halves that run and
# the 2.0 um straps (the LEF's widest) lower the mesh further. M8 and M9
# carry no signal routing. A 7.2 um mesh pitch stops pdngen (PDN-0179).
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.600 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.600 -pitch 10.8 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 runs parallel to M8, so M6 meets the vertical M9 through a stack.
# The cut pitches keep the via arrays at the deck's spacing: V6 and V7
# need 45 nm between cuts, V8 57 nm with 40 nm cuts, so the stack takes
# V8's pitch too (run 12 with 78 nm: 14,705 V8.S.1-2 markers in
# sign-off's DRC). The stack's M7 landing may be at most 640 nm wide
# across M7's direction (M7.W.2, 94 markers in run 12, where it spanned
# the whole 1.6 um M9 strap), so the array takes four columns: the V6
# enclosure then gives a landing of 630 nm (five gave 744).
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.114 0.114} -max_columns 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------

# The fakeram supply pins are M4 bars across the whole macro. Denser M5
# straps over each macro pick them up and meet the core grid's M6.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $macro_masters} {
    lappend macro_masters [$master getName]
  }
}

define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

