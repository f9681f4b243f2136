# The six-tone derivative's top: the outline follows from the partitions'
# abstracts, so no setting of flow/spc_top/settings.tcl changes.
