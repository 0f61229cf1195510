# Top ECO settings
# No mend at the top yet: on run 28's decoder, detailed routing of a routed
# database after the edit did not stay incremental (320,311 violations at 40%
# of its first pass), and the top's route alone takes about 80 minutes.
set mend_allowed 0
