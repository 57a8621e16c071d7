set net [[ord::get_db_block] findNet VDD]
set wire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $wire [[ord::get_db_tech] findLayer TopMetal2] 20000 20000 600000 30000 STRIPE
