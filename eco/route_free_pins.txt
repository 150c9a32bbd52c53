# Pins for which the router found no access point when it reached their nets
# in the ECO route of release 1.2's block (run eco-3). Their nets are routed
# again whole.
u_unpacker.g_entry\[2\].window\[200\]$_DFF_P_/SE
u_ahb_regs.hrdata\[22\]$_SDFFE_PN0P_/SI
u_crc.crc_state\[104\]$_DFF_P_/SI
