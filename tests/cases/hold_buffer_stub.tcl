# A routed database with one extra hold buffer whose output drives nothing, as a buffer left behind
# by an edit would. No timed path crosses it, so the clock report must fail on it.
read_db $::env(STUB_INPUT)
set block [ord::get_db_block]

set source ""
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    set source [[$inst findITerm A] getNet]
    break
  }
}
if {$source eq ""} {
  error "no hold buffer in $::env(STUB_INPUT)"
}

set stub [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] hold_stub]
[$stub findITerm A] connect $source
[$stub findITerm Y] connect [odb::dbNet_create $block hold_stub_out]
write_db $::env(STUB_OUTPUT)
