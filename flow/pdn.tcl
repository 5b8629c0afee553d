# ============================================================================
# pdn.tcl
# Power grid on M1 to M7
# ============================================================================

# ------------------------------------------------------------------ nets
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# ------------------------------------------------------------------ core grid
# Straps come in VDD and VSS pairs at the widest legal widths that keep the
# M6 and M7 straps under 30% of their tracks (29.7% and 29.4%). The deck caps
# M7 at 0.640 um, so M7 keeps 0.544 um straps and closes its pitch instead.
# The M5 straps are 0.504 um wide because they carry the walk-cache macros'
# current up from their M4 rails. The block pins are drawn under the bump footprints
# afterwards, not on every strap.
define_pdn_grid -name {core} -voltage_domains {CORE}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.504} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.416} -spacing {0.096} -pitch {3.712} -offset {0.864} \
  -snap_to_grid
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.128} -pitch {4.736} -offset {1.408} \
  -snap_to_grid
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# The default V6 arrays put cuts 34 nm apart where the rules want 45.
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078 0.078}

# ------------------------------------------------------------------ macros
# The macros bring their own M4 rails; the M5 straps cross them.
define_pdn_grid -name {macros} -voltage_domains {CORE} -macro -orient {R0 MY} \
  -halo {1.08 1.08 1.08 1.08} -default
add_pdn_connect -grid {macros} -layers {M4 M5}
