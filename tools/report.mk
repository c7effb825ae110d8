# ==============================================================================
# report.mk : lines of the router's logs that reports read
# ==============================================================================

# Global route: the share of the die above capacity
ROUTE_OVERFLOW_LINE := of the die is above
