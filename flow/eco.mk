# ECO layout: each ECO as a script on the routed base top database, and its hand-off
