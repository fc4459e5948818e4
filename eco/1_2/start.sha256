9b7246eb9d557cc783d82212d16dd740704ddb2be4748afd52345a8804c32934  build/eco/layout/9_final.def
