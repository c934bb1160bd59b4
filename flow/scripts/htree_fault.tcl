# a column buffer of the H-tree shrunk to the weakest buffer, as a tree that
# the tap report must refuse
read_db $::env(FAULT_ODB)
set inst [[ord::get_db_block] findInst htree_column_3]
$inst setDoNotTouch 0
$inst swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
write_db $::env(FAULT_OUT)
