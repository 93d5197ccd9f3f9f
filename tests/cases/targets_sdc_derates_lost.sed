# ==============================================================================
# targets_sdc_derates_lost.sed  Cell and net OCV derates left out
# ==============================================================================

# expect: ocv_derate

/^set_timing_derate -(early|late) +[0-9.]+ -(cell|net)_delay$/d
