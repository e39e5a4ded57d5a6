# Scan chain file with one length off by one: chain 3 is listed a flop longer
$1 == 3 { $3 = $3 + 1 }
{ print }
