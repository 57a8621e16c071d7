set port [[ord::get_db_block] findBTerm "scan_out\[3\]"]
set net [$port getNet]
$port disconnect
$port connect [odb::dbNet_create [ord::get_db_block] scan_out_open]
