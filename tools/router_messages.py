# ============================================================================
# router_messages.py
# laypnr log lines that count a step's insertions
# ============================================================================

import re

LOG_MESSAGES = [
    ("port buffers", re.compile(r"RSZ-002[78]\] Inserted (\d+) \S+ (?:input|output) buffers")),
    ("buffers removed", re.compile(r"RSZ-00(?:26|59)\] Removed (\d+) buffers")),
    ("placement repair_design area um2", re.compile(r"GPL-0107\] Timing-driven: repair_design delta area: ([\d.]+)")),
    ("slew violations", re.compile(r"RSZ-0034\] Found (\d+) slew violations")),
    ("fanout violations", re.compile(r"RSZ-0035\] Found (\d+) fanout violations")),
    ("capacitance violations", re.compile(r"RSZ-0036\] Found (\d+) capacitance violations")),
    ("long wires", re.compile(r"RSZ-0037\] Found (\d+) long wires")),
    ("nets near their limits", re.compile(r"RSZ-9914\] (\d+) nets meet their limits")),
    ("repair_design buffers", re.compile(r"RSZ-0038\] Inserted (\d+) buffers in")),
    ("repair_timing buffers", re.compile(r"RSZ-0040\] Inserted (\d+) buffers")),
    ("cones of logic rebuilt", re.compile(r"RSZ-9903\] Rebuilt (\d+) cones")),
    ("hold buffers", re.compile(r"RSZ-0032\] Inserted (\d+) hold buffers")),
    ("clock buffers", re.compile(r"CTS-0018\]\s+Created (\d+) clock buffers")),
]
