set ::uoc_mode func
source constraints/uoc_bank_common.sdc
