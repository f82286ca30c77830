source constraints/dbf_top.func.sdc

# An egress output delay of 560 ps in place of 360 asks 200 ps more of the egress paths than
# they have to spare.
set_output_delay {*}$core -max 560 [get_ports {egress_data* egress_valid*}]
