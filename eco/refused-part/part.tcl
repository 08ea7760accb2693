# A new buffer, which a metal-only change must refuse
set master [[ord::get_db] findMaster sg13g2_buf_2]
set buffer [odb::dbInst_create [ord::get_db_block] $master eco_buffer]
[$buffer findITerm A] connect [eco_net eco_buffer_in]
