# ----------------------------------------------------------------------
# grid.tcl   Supply nets and power grids of both levels
# ----------------------------------------------------------------------

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

# Partition grid: M1 and M2 rails under the rows, M5 straps as the
# block's supply pins, and the macros' M4 rails joined to those straps
proc build_partition_grid {macro_masters strap_width strap_pitch} {
  connect_supplies

  define_pdn_grid -name core -voltage_domains CORE -pins M5
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing 0.072 -pitch $strap_pitch -offset 0.3
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}

  define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
  add_pdn_connect -grid macros -layers {M4 M5}

  pdngen
}

# Top grid: rails and M5 straps for the top's own rows, M6 and M7 across
# the whole die, M8 and M9 for the bumps, and each partition's M5 straps
# joined from the M6 straps that cross it
proc build_top_grid {partition_master partition_m6_offset} {
  connect_supplies

  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.0
  # M8 and M9 carry all eight partitions' current from the bumps, so their
  # straps take the layers' 2.0 um maximum width at the 1.0 um spacing of
  # wide metal.
  add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 0.5
  add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 0.5
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # V6 and V8 arrays at the default cut pitch break the deck's spacing rules
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  # The core's M6 straps stop at the partitions. Over them, M6 straps at
  # twice the core's density take each partition's current down to its M5
  # straps, so that its supply pins are never far from a V5 array, and
  # leave three quarters of M6 to the top's long buses. The band keeps the
  # core's pitch for its own routing (run record R09).
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master \
    -orient {R0 R180 MX MY} -halo {0.5 0.5 0.5 0.5}
  add_pdn_stripe -grid partitions -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 \
    -offset $partition_m6_offset
  add_pdn_connect -grid partitions -layers {M5 M6}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

  pdngen
}
