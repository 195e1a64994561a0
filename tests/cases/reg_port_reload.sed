# Register port check bad case: rdata_hold loads on every access again, so a
# repeat after a core reset reloads it
s/^\( *\)\.enable(rdata_load),$/\1.enable(access_valid),/
s/^\( *\)if (rdata_load) begin$/\1if (access_valid) begin/
