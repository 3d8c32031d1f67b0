# Worst slack by path class from a sign-off sta.tsv
#
# awk -f scripts/slack_classes.awk build/signoff/LEVEL/timing/MODE/CORNER/sta.tsv
# Reads the lines 'slack max|min setup|hold 0 NS ENDPOINT STARTPOINT' and prints, for each
# check and class, the worst slack in ps with its endpoint and startpoint.

$1 == "slack" {
  check = $3
  slack = $5 * 1000
  endpoint = $6
  start = $7
  if (endpoint ~ /u_macro\/(addr_in|ce_in|we_in)/ && start ~ /mbist/) class = "MBIST to macro control"
  else if (endpoint ~ /u_macro\/wd_in/ && start ~ /mbist/) class = "MBIST to macro data"
  else if (endpoint ~ /u_macro\/(addr_in|ce_in|we_in)/) class = "to macro control"
  else if (endpoint ~ /u_macro\/wd_in/ && start ~ /fill/) class = "fill to bank data"
  else if (endpoint ~ /u_macro\/wd_in/ && start ~ /lane/) class = "lane to bank data"
  else if (endpoint ~ /u_macro\/wd_in/) class = "other to macro data"
  else if (start ~ /u_macro/ && endpoint ~ /writeback/) class = "bank to write-back"
  else if (start ~ /u_macro/ && endpoint ~ /lane/) class = "bank to lane"
  else if (start ~ /u_macro/) class = "macro to other"
  else if (endpoint ~ /u_response/ && start ~ /lane/) class = "lane to response"
  else if (endpoint ~ /lane/ && start ~ /lane/) class = "inside a lane"
  else if (endpoint ~ /lane/) class = "into a lane"
  else if (start !~ /\//) class = "from a port"
  else class = "other"
  key = check " " class
  if (!(key in worst) || slack < worst[key]) {
    worst[key] = slack
    ends[key] = endpoint
    starts[key] = start
  }
  seen = 1
}

END {
  if (!seen) {
    print "slack classes: FAIL: no slack lines in " FILENAME
    exit 1
  }
  for (key in worst) {
    split(key, part, " ")
    printf "%-6s %-24s %9.1f  %s <- %s\n", part[1], substr(key, length(part[1]) + 2), worst[key], ends[key], starts[key]
  }
}
