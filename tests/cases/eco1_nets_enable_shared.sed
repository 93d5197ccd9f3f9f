# ==============================================================================
# eco1_nets_enable_shared.sed  Two new flops take a release 1.1 scan enable net
# ==============================================================================

# expect: gains 2 sequential inputs

/u_regs\.raster_peak_q\[0\]\$_DFFE_PP_ /,/;/s/\.SE\(eco1_scan_enable\)/.SE(net172)/
/u_regs\.raster_peak_q\[1\]\$_DFFE_PP_ /,/;/s/\.SE\(eco1_scan_enable\)/.SE(net172)/
