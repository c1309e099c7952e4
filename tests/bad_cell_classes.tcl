# ============================================================================
# bad_cell_classes.tcl : synthesized tile with an instance of unknown origin
# ============================================================================
# Deliberate test input: one BUFx2 named spare_buffer_0, a name that no
# stage of the flow makes, so that the cell classes must stop on it.

read_db $env(SOURCE_ODB)
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
odb::dbInst_create $block $master spare_buffer_0

write_db $env(BAD_ODB)
