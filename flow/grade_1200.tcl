# Layout settings of the 1.2 GHz grade, over those of flow/settings.tcl
