set ::uoc_mode shift
source constraints/uoc_bank_common.sdc
