# Points that sign-off's equiv found different between the ECO 2 synthesis and the ECO 2 route of
# run r23's final database (run record e06), copied from the points.txt of that sign-off run. The
# read-back of CTRL[1] and the configuration word's bit 1 depend on the new PARK_OFF register, and
# the cone comparison's random patterns never showed them differ.
differs outputs hrdata[1]
differs registers u_cdc.config_word_data[1]
