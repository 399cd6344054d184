# RVT views for the stages after the timing ECO
# The timing ECO (flow/eco.tcl) moves cells on hold-failing paths to their
# RVT twins. corners.tcl reads the RVT buffers and inverters only, for the
# port drivers of the constraints; this adds the other groups at both
# corners, and the RVT abstracts when the database lacks them.
# The issues are those of the platform's own lists (the kit also holds a
# later SIMPLE RVT FF file, whose arcs differ from the SS file's).
foreach {corner suffix} {slow SS fast FF} {
  foreach {group issue} {AO 211120 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_${suffix}_nldm_${issue}.lib*]
  }
}

proc read_rvt_abstracts {} {
  global platform
  if {[[ord::get_db] findLib asap7sc7p5t_28_R_1x_220121a] eq "NULL"} {
    read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  }
}
