set ::uoc_mode func
source constraints/uoc_top_common.sdc
