set ::uoc_mode bist
source constraints/uoc_top_common.sdc
