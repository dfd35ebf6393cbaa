set ::uoc_mode bist
source constraints/uoc_bank_common.sdc
