# Release 2.1 metal-only change: net list
# Read by eco/metal_edit.tcl, eco/metal_route.py and scripts/check_spares.tcl. Names are the database's.

# Flag read into bit 4 of the read data, cluster 21 beside the read logic
# _000235_ is read_due's QN and _071887_ is NOT (read_word == 0x003), both proved by eco/tap_proof.py.
spare spare_21_nor0 A=_000235_ B=_071887_ Y=axi_error_clear
spare spare_21_inv0 A=axi_error_clear Y=axi_error_clear_n
spare spare_21_nor1 A=spare_22_flop0_qn B=axi_error_clear_n Y=axi_error_read
spare spare_21_or0 A=_026852_ B=axi_error_read Y=axi_error_rdata4

# Set term from both response handshakes, taken inside the port buffers
spare spare_21_aoi0 A1=net8502 A2=net8551 B1=net8503 B2=net8585 Y=axi_error_set_n

# Flag's next state
# Cluster 22's OAI22 is not used: net8669 runs on M2 over its output pin.
spare spare_21_oai0 A1=spare_22_flop0_qn A2=axi_error_clear B1=axi_error_set_n B2=axi_error_set_n Y=axi_error_next

# Reset term and the flag's flop, cluster 22 on clk_cfg
# _071256_ is the CSR's synchronous reset, active high.
spare spare_22_inv0 A=axi_error_next Y=axi_error_next_n
spare spare_22_nor0 A=_071256_ B=axi_error_next_n Y=axi_error_d
spare spare_22_flop0 CLK=clknet_leaf_11_clk_cfg_root_net_regs D=axi_error_d SE=net8669 SI=spare_22_flop1_qn QN=spare_22_flop0_qn

# Revision bit 0 from its TIELO to its TIEHI
tie u_csr.g_revision\[0\].u_high H=u_csr.g_revision\[0\].low
tie u_csr.g_revision\[0\].u_low L=u_csr.g_revision\[0\].high

# New nets
net axi_error_clear new
net axi_error_clear_n new
net axi_error_read new
net axi_error_rdata4 new
net axi_error_set_n new
net axi_error_next new
net axi_error_next_n new
net axi_error_d new

# Existing nets that gain or lose a pin
net _000235_ gains spare_21_nor0/A
net _071887_ gains spare_21_nor0/B
net _026852_ gains spare_21_or0/A
net _026852_ loses u_csr.s_axi_rdata\[4\]$_SDFFCE_PN0P_/D
net axi_error_rdata4 gains u_csr.s_axi_rdata\[4\]$_SDFFCE_PN0P_/D
net net8502 gains spare_21_aoi0/A1
net net8551 gains spare_21_aoi0/A2
net net8503 gains spare_21_aoi0/B1
net net8585 gains spare_21_aoi0/B2
net _071256_ gains spare_22_nor0/A
net spare_22_flop0_qn gains spare_21_nor1/A
net spare_22_flop0_qn gains spare_21_oai0/A1
net spare_21_low loses spare_21_nor0/A
net spare_21_low loses spare_21_nor0/B
net spare_21_low loses spare_21_inv0/A
net spare_21_low loses spare_21_nor1/A
net spare_21_low loses spare_21_nor1/B
net spare_21_low loses spare_21_or0/A
net spare_21_low loses spare_21_or0/B
net spare_21_low loses spare_21_aoi0/A1
net spare_21_low loses spare_21_aoi0/A2
net spare_21_low loses spare_21_aoi0/B1
net spare_21_low loses spare_21_aoi0/B2
net spare_21_low loses spare_21_oai0/A1
net spare_21_low loses spare_21_oai0/A2
net spare_21_low loses spare_21_oai0/B1
net spare_21_low loses spare_21_oai0/B2
net spare_22_low loses spare_22_inv0/A
net spare_22_low loses spare_22_nor0/A
net spare_22_low loses spare_22_nor0/B
net spare_22_low loses spare_22_flop0/D
net u_csr.g_revision\[0\].low loses u_csr.g_revision\[0\].u_low/L
net u_csr.g_revision\[0\].low gains u_csr.g_revision\[0\].u_high/H
net u_csr.g_revision\[0\].high loses u_csr.g_revision\[0\].u_high/H
net u_csr.g_revision\[0\].high gains u_csr.g_revision\[0\].u_low/L
