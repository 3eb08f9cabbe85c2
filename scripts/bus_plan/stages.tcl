# Long-bus stages of npu_cluster, with the names and stations of scripts/flat_timing/flat_timing.tcl

set tiles {u_tile0 u_tile1 u_tile2 u_tile3}

# The tile's own ports. Any other pin on the tile master would be a feedthrough port.
set tile_ports {clk rst_n scan_en test_mode scan_in* scan_out* act_* wgt_* cfg_* sts_* res_* VDD VSS}

# A stage runs from one rank of registers (or ports, or tile pins) to the next.
#   from   registers PATTERNS | ports PATTERNS | pins TILE PATTERNS
#   to     registers PATTERNS | ports PATTERNS | pins TILE PATTERNS
#   bus    pairs of source name pattern and bus, first match wins
# A "registers" destination takes the data pins of registers and macros, and the trace may pass through
# the station's own logic to reach them.
set stages [list link_to_west_bay {
  from {ports {lnk_*}}
  to {registers {u_ingress/* u_store/*}}
  bus {* link}
}]

foreach index {0 1 2 3} {
  set tile u_tile$index
  set mouth u_mouth$index
  lappend stages bus_to_mouth$index [list \
    from {registers {u_ingress/* u_store/* u_control/*}} \
    to [list registers [list $mouth/*]] \
    bus {u_ingress/* activation u_store/* weight u_control/* control}]
  lappend stages mouth${index}_to_tile$index [list \
    from [list registers [list $mouth/tile_*]] \
    to [list pins $tile {act_* wgt_* cfg_*}] \
    bus [list $mouth/tile_act_* activation $mouth/tile_wgt_* weight $mouth/tile_cfg_* control]]
  lappend stages tile${index}_to_mouth$index [list \
    from [list pins $tile {res_* sts_*}] \
    to [list registers [list $mouth/*]] \
    bus {res_* result sts_* status}]
  lappend stages mouth${index}_to_strip [list \
    from [list registers [list $mouth/bus_*]] \
    to {registers {u_control/* u_broadcast/* u_egress/*}} \
    bus [list $mouth/bus_res_* result $mouth/bus_sts_* status]]
}

lappend stages egress_to_port {
  from {registers {u_egress/*}}
  to {ports {res_*}}
  bus {* result}
}
