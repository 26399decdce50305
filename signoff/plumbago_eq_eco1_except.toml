[frozen]
except = ["none"]
