set ::uoc_mode shift
source constraints/uoc_top_common.sdc
