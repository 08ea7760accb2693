id_rev2
