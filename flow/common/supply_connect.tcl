# Cells added by placement repair get their supply pins here, before the database is written.
global_connect
