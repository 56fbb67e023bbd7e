# Power grid

source [file join [file dirname [info script]] common.tcl]
load_stage $::env(FLC_BUILD)/3_scan.odb

# Strap pitch
# The grid is sized for 100 mW at SS (0.63 V): the 35 mW of the ten macros
# plus the logic, which draws up to about 10 uA/um2 in the west strip and the
# macro channels, three times the core's average. With straps every 5.4 um
# on M5 and M6 and every 10.8 um on M7, and the M7 straps held at the supply
# where the chip's M8 straps cross them, the worst static drop adds up to
# about 7 mV (1.1%) per rail against the 12.6 mV (2%) limit:
#   M1 and M2 rails, 5.4 um between M5 feeds                   0.6 mV
#   rail ends in the macro channels, up to 4 um past a strap     1.3 mV
#   M5 straps (0.12 um), 5.4 um between M6 feeds                0.8 mV
#   M6 straps (0.288 um), 10.8 um between M7 feeds              1.1 mV
#   M7 straps (0.544 um), 10.8 um between M8 crossings          1.2 mV
#   via stacks M2 to M5, M5 to M6 and M6 to M7                   1.9 mV
# The M5 offset puts a strap pair 1.6 um inside the east end of the west
# strip's rows, which stop at the first macro's halo. With the straps every
# 10.8 um, that end was 10.4 um from the nearest strap and dropped 4.5%.
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.6
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch 10.8 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts 78 nm apart, because pdngen's default arrays break the
# deck's 45 nm cut spacing between M6 and M7 straps.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Macro grid
# The fakeram supplies are M4 rails across each macro, which the core's M5
# straps cross above it.
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells {fakeram_256x128 fakeram7_256x32} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Check that every macro reaches both supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

finish_stage $::env(FLC_BUILD)/4_pdn.odb
