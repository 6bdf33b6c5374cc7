# Port drivers
# Kept apart from the mode files, since timing views are written without the slow library's driver.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
