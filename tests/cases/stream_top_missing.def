# ----------------------------------------------------------------------
# stream_top_missing.def
# Stream case: a DEF whose design is not the block's top cell
# ----------------------------------------------------------------------
# expect: stream: the DEF holds no cell balloch_txas

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN not_balloch_txas ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
END DESIGN
