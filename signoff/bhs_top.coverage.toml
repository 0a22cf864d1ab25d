# Gossau-BHS top level: coverage exclusions

[[coverage.exclude]]
module = "bhs_top_ingress"
text = ["if (centre_valid) begin"]
reason = "column_clk runs only while centre_valid is high, or with scan_en, which is held at 0 in function, so the branch that keeps column_desc never sees a clock edge"

[[coverage.exclude]]
module = "bhs_top_ingress"
text = ["end else if (edge_valid) begin"]
reason = "centre_clk runs only in reset or while edge_valid is high, or with scan_en, which is held at 0 in function, so DESC_COUNT never sees a clock edge without edge_valid"
