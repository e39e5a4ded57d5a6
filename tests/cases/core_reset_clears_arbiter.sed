# The core reset also clears the export arbiter, which loses the rest of a
# message held on the export bus and the message granted behind it.
s/\.reset         (rst_inj),/.reset         (rst_inj | rst_core),/
