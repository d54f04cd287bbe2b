# taps
# Rows are cut a halo away from every macro. The row pieces in the pin channels
# are over 10 um wide and get end caps, which are taps as well.
set tap_master TAPCELL_ASAP7_75t_L
set macro_halo 1.08
tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Narrow M7 straps under the M9 straps join M6 to M8, since a via stack from
# M6 straight to M8 is not built. The cut pitches keep V6 at the deck's 45 nm
# spacing and the V8 arrays clear of the stream check.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memory grids
# The macros' supply pins are M4 rails across their width. Extra M5 straps
# over each macro take them up to the core grid's M6.
foreach master_name {fakeram_256x64 fakeram7_64x256} {
  define_pdn_grid -name $master_name -voltage_domains CORE -macro -cells $master_name \
    -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
  add_pdn_stripe -grid $master_name -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
  add_pdn_connect -grid $master_name -layers {M4 M5}
  add_pdn_connect -grid $master_name -layers {M5 M6}
}

