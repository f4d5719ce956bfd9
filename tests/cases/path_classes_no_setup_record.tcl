# ----------------------------------------------------------------------
# path_classes_no_setup_record.tcl
# Path class case: the hold session without a setup record
# ----------------------------------------------------------------------
# expect: ^FAIL  path-classes \S+/path_classes_SS\.tsv is missing

file delete $folder/path_classes_SS.tsv
